library (calamansi_test_logic_slow) {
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
          values ("30.0, 146.1", "50.0, 166.1");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("32.0, 148.1", "52.0, 168.1");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("18.0, 226.9", "38.0, 246.9");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("15.0, 189.1", "35.0, 209.1");
        }
      }
      timing () {
        related_pin : "B1";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("30.0, 146.1", "50.0, 166.1");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("32.0, 148.1", "52.0, 168.1");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("18.0, 226.9", "38.0, 246.9");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("15.0, 189.1", "35.0, 209.1");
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
          values ("80.0, 196.1", "100.0, 216.1");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("80.0, 196.1", "100.0, 216.1");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("24.0, 232.9", "44.0, 252.9");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("20.0, 194.1", "40.0, 214.1");
        }
      }
    }
  }
}
