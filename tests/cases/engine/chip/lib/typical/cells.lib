library (calamansi_test_typical) {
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
      capacitance : 0.5343;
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
            "18.94, 28.38, 39.89, 62.72, 108.33", \
            "27.63, 37.12, 48.68, 71.50, 117.09", \
            "34.98, 44.62, 56.23, 79.10, 124.75", \
            "44.65, 54.70, 66.34, 89.24, 135.16" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "20.15, 28.49, 38.17, 57.04, 94.53", \
            "30.27, 38.71, 48.42, 67.20, 104.67", \
            "39.15, 48.10, 57.92, 76.86, 114.32", \
            "51.44, 61.16, 71.23, 90.15, 127.80" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "10.72, 28.90, 53.74, 103.99, 204.87", \
            "11.75, 29.39, 53.99, 104.08, 204.88", \
            "13.18, 30.55, 54.58, 104.40, 205.07", \
            "15.73, 31.93, 55.57, 105.40, 205.55" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "9.68, 23.62, 42.44, 80.75, 158.09", \
            "10.74, 24.21, 42.77, 80.89, 158.11", \
            "12.58, 25.84, 43.84, 81.48, 158.37", \
            "15.42, 28.13, 45.72, 82.87, 159.06" \
          );
        }
      }
    }
  }
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.5388;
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
            "25.41, 35.83, 47.79, 71.00, 117.02", \
            "35.61, 45.96, 57.84, 80.95, 126.82", \
            "45.67, 56.31, 68.26, 91.24, 137.25", \
            "59.27, 70.37, 82.61, 105.56, 151.42" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "27.89, 37.46, 47.74, 66.96, 104.72", \
            "38.91, 48.48, 58.69, 77.86, 115.41", \
            "50.97, 60.98, 71.36, 90.58, 128.23", \
            "67.45, 78.38, 89.23, 108.58, 146.12" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "13.71, 31.97, 56.89, 107.63, 210.18", \
            "14.27, 32.23, 57.03, 107.71, 210.19", \
            "16.26, 33.73, 57.85, 108.12, 210.34", \
            "19.48, 36.16, 59.58, 109.23, 210.83" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "13.15, 27.34, 46.08, 84.28, 162.06", \
            "13.49, 27.50, 46.23, 84.37, 162.09", \
            "15.83, 29.21, 47.35, 84.96, 162.33", \
            "19.74, 32.71, 50.18, 87.03, 163.31" \
          );
        }
      }
    }
  }
  cell (BUFx8_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.8520;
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
            "24.42, 34.86, 47.01, 70.69, 117.72", \
            "34.58, 44.97, 57.10, 80.77, 127.72", \
            "44.22, 54.94, 67.14, 90.71, 137.71", \
            "57.39, 68.73, 80.79, 104.60, 151.34" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "26.67, 36.20, 46.54, 65.97, 104.21", \
            "37.65, 47.16, 57.50, 76.87, 115.03", \
            "49.40, 59.34, 69.78, 89.17, 127.31", \
            "65.53, 76.30, 87.11, 106.61, 144.86" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.78, 33.07, 59.37, 112.90, 220.97", \
            "14.42, 33.40, 59.56, 112.97, 220.98", \
            "16.42, 34.76, 60.28, 113.33, 221.14", \
            "19.57, 36.95, 62.17, 114.38, 221.53" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "13.12, 28.02, 47.85, 88.25, 170.35", \
            "13.56, 28.26, 47.99, 88.36, 170.37", \
            "15.88, 30.03, 49.14, 89.02, 170.63", \
            "19.79, 33.48, 52.00, 91.13, 171.59" \
          );
        }
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.4747;
    }
  }
}
