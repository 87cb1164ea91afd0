library (calamansi_test_logic_typical) {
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
          values ("21.0, 96.9", "41.0, 116.9");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("23.0, 98.9", "43.0, 118.9");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("12.6, 149.2", "32.6, 169.2");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("10.5, 124.3", "30.5, 144.3");
        }
      }
      timing () {
        related_pin : "B1";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("21.0, 96.9", "41.0, 116.9");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("23.0, 98.9", "43.0, 118.9");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("12.6, 149.2", "32.6, 169.2");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("10.5, 124.3", "30.5, 144.3");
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
          values ("55.0, 130.9", "75.0, 150.9");
        }
        cell_fall (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("55.0, 130.9", "75.0, 150.9");
        }
        rise_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("16.5, 153.1", "36.5, 173.1");
        }
        fall_transition (delay_2x2) {
          index_1 ("10, 160");
          index_2 ("1.44, 46.08");
          values ("13.8, 127.6", "33.8, 147.6");
        }
      }
    }
  }
}
