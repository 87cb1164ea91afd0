library (calamansi_test_fast) {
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
      capacitance : 0.5770;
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
            "14.38, 20.79, 28.54, 43.79, 74.18", \
            "20.82, 27.29, 35.12, 50.39, 80.77", \
            "25.60, 32.30, 40.08, 55.44, 85.85", \
            "31.67, 38.81, 46.57, 61.83, 92.02" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "15.03, 21.03, 27.97, 41.44, 68.22", \
            "22.91, 29.18, 36.17, 49.65, 76.42", \
            "29.53, 36.09, 43.28, 56.72, 83.45", \
            "38.71, 45.90, 53.22, 66.71, 93.40" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.63, 19.97, 36.85, 71.07, 139.93", \
            "8.70, 20.70, 37.28, 71.28, 139.97", \
            "9.94, 21.40, 38.13, 71.69, 140.17", \
            "11.84, 22.94, 38.78, 72.35, 140.46" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("1.44, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.02, 17.28, 31.15, 59.36, 116.36", \
            "8.30, 18.15, 31.72, 59.66, 116.48", \
            "9.68, 19.36, 32.63, 60.23, 116.73", \
            "11.86, 21.24, 34.06, 61.26, 117.24" \
          );
        }
      }
    }
  }
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.5820;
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
            "19.49, 26.76, 34.85, 50.40, 81.30", \
            "27.79, 35.00, 43.11, 58.63, 89.41", \
            "34.78, 42.26, 50.52, 65.97, 96.78", \
            "43.62, 51.63, 59.91, 75.44, 106.24" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "20.45, 27.34, 34.75, 48.53, 75.53", \
            "30.13, 37.09, 44.45, 58.20, 85.18", \
            "39.00, 46.31, 53.94, 67.83, 94.79", \
            "51.36, 59.43, 67.45, 81.50, 108.58" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "9.85, 22.48, 39.57, 74.45, 145.09", \
            "10.77, 23.06, 39.92, 74.65, 145.14", \
            "12.35, 24.29, 40.96, 75.16, 145.43", \
            "14.91, 26.42, 42.48, 76.26, 145.87" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("2.88, 11.52, 23.04, 46.08, 92.16");
          values ( \
            "9.37, 19.90, 33.81, 62.14, 119.80", \
            "10.32, 20.50, 34.23, 62.37, 119.88", \
            "12.26, 22.24, 35.63, 63.19, 120.28", \
            "15.22, 24.94, 37.82, 65.13, 121.27" \
          );
        }
      }
    }
  }
  cell (BUFx8_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.9382;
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
            "18.87, 26.23, 34.48, 50.61, 82.57", \
            "26.99, 34.38, 42.85, 58.84, 90.81", \
            "33.79, 41.39, 49.79, 65.95, 97.91", \
            "42.43, 50.51, 59.03, 75.09, 106.77" \
          );
        }
        cell_fall (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "19.74, 26.65, 34.15, 48.23, 75.83", \
            "29.31, 36.29, 43.79, 57.89, 85.40", \
            "37.96, 45.35, 53.09, 67.19, 94.52", \
            "50.00, 58.10, 66.13, 80.42, 107.91" \
          );
        }
        rise_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "10.04, 23.71, 42.25, 80.06, 156.50", \
            "10.99, 24.27, 42.60, 80.24, 156.54", \
            "12.54, 25.43, 43.41, 80.71, 156.88", \
            "15.16, 27.50, 45.06, 82.67, 157.31" \
          );
        }
        fall_transition (delay_4x5) {
          index_1 ("10, 40, 80, 160");
          index_2 ("5.76, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "9.47, 20.80, 35.86, 66.54, 128.84", \
            "10.51, 21.42, 36.29, 66.75, 128.93", \
            "12.41, 23.04, 37.53, 67.54, 129.31", \
            "15.35, 25.72, 39.67, 69.17, 130.13" \
          );
        }
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5220;
    }
  }
}
