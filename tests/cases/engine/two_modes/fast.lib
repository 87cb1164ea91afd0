library (calamansi_test_logic_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 160");
    index_2 ("1.44, 46.08");
  }
  cell (CKMUX2) {
    pin (A1) {
      direction : input;
      capacitance : 0.62;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.62;
    }
    pin (Y) {
      direction : output;
      max_capacitance : 46.08;
      timing () {
        related_pin : "A1";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("16.0, 69.6", "36.0, 89.6");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("18.0, 71.6", "38.0, 91.6");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("9.6, 106.0", "29.6, 126.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("8.0, 88.4", "28.0, 108.4");
        }
      }
      timing () {
        related_pin : "B1";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("16.0, 69.6", "36.0, 89.6");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("18.0, 71.6", "38.0, 91.6");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("9.6, 106.0", "29.6, 126.0");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("8.0, 88.4", "28.0, 108.4");
        }
      }
    }
  }
  cell (CKDIV2) {
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.45;
    }
    pin (QN) {
      direction : output;
      max_capacitance : 46.08;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("40.0, 93.6", "60.0, 113.6");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("40.0, 93.6", "60.0, 113.6");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("12.0, 108.4", "32.0, 128.4");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("10.0, 90.4", "30.0, 110.4");
        }
      }
    }
  }
}
