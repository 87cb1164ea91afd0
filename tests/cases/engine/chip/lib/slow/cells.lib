library (calamansi_test_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  default_max_transition : 320;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  input_threshold_pct_rise : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_fall : 50;
  output_threshold_pct_fall : 50;
  lu_table_template (delay_4x5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40, 80, 160");
    index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.5065;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 92.16;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "26.30, 41.19, 59.95, 96.84, 170.67", \
            "36.70, 51.67, 70.28, 107.29, 181.11", \
            "46.89, 62.14, 80.88, 117.77, 191.58", \
            "60.93, 76.59, 95.44, 132.32, 205.99" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "29.34, 41.89, 56.36, 84.46, 140.36", \
            "39.99, 52.51, 66.87, 94.93, 150.79", \
            "51.09, 64.22, 78.80, 106.83, 162.14", \
            "65.59, 79.69, 94.65, 122.85, 178.48" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "16.77, 46.28, 86.56, 167.94, 331.09", \
            "17.45, 46.50, 86.67, 167.96, 331.12", \
            "19.39, 47.54, 87.23, 168.18, 331.12", \
            "22.73, 49.72, 89.11, 168.89, 331.51" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "14.95, 35.52, 63.17, 119.52, 233.30", \
            "15.45, 35.73, 63.35, 119.59, 233.31", \
            "17.88, 37.34, 64.33, 120.06, 233.49", \
            "21.82, 40.56, 66.83, 121.54, 234.24" \
          );
        }
      }
    }
  }
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.5114;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 184.32;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "35.24, 51.54, 70.67, 108.04, 182.25", \
            "46.56, 62.79, 81.94, 119.34, 193.59", \
            "59.81, 76.17, 95.21, 132.66, 206.86", \
            "78.34, 95.40, 114.65, 151.98, 226.09" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "41.35, 55.87, 71.30, 99.99, 156.18", \
            "52.32, 66.81, 82.26, 110.97, 167.20", \
            "66.21, 80.80, 96.14, 124.64, 180.90", \
            "86.30, 102.19, 118.10, 146.91, 202.52" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "21.17, 50.47, 90.62, 172.28, 337.10", \
            "21.32, 50.56, 90.63, 172.28, 337.10", \
            "23.32, 51.58, 91.18, 172.47, 337.10", \
            "27.65, 54.73, 93.13, 173.45, 337.43" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "20.72, 41.62, 69.06, 124.98, 238.86", \
            "20.75, 41.62, 69.07, 125.00, 238.86", \
            "22.49, 42.53, 69.63, 125.36, 239.00", \
            "27.70, 46.96, 72.91, 127.20, 239.95" \
          );
        }
      }
    }
  }
  cell (BUFx8_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.7958;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 368.64;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "33.60, 49.91, 69.23, 107.04, 182.23", \
            "44.89, 61.05, 80.36, 118.01, 193.20", \
            "57.79, 74.19, 93.43, 131.19, 206.32", \
            "75.83, 92.89, 112.17, 149.98, 225.01" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "39.22, 53.55, 68.98, 97.80, 154.42", \
            "50.29, 64.58, 80.03, 108.89, 165.52", \
            "63.93, 78.35, 93.83, 122.55, 178.97", \
            "83.29, 98.87, 114.83, 143.80, 200.04" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "21.05, 51.42, 92.94, 177.43, 347.65", \
            "21.27, 51.55, 93.00, 177.46, 347.65", \
            "23.35, 52.62, 93.56, 177.62, 347.68", \
            "27.70, 56.05, 95.64, 178.55, 347.98" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "20.45, 42.02, 70.51, 128.57, 246.68", \
            "20.56, 42.06, 70.54, 128.59, 246.67", \
            "22.54, 43.09, 71.22, 128.96, 246.81", \
            "27.74, 47.58, 74.48, 130.76, 247.68" \
          );
        }
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.4466;
    }
  }
}
