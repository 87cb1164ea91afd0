library (probe_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template (delay_clock_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 320");
    index_2 ("1, 10, 100");
  }

  cell ("probe_block") {
    area : 4900;
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 7.4;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("101.7");
        }
        cell_fall (scalar) {
          values ("112.0");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("122.0");
        }
        cell_fall (scalar) {
          values ("137.0");
        }
      }
    }
    pin ("q") {
      direction : output;
      capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_clock_load) {
          index_1 ("5, 40, 320");
          index_2 ("1, 10, 100");
          values ("250.0, 262.0, 370.0", \
                 "255.0, 267.0, 375.0", \
                 "290.0, 302.0, 410.0");
        }
        rise_transition (delay_clock_load) {
          index_1 ("5, 40, 320");
          index_2 ("1, 10, 100");
          values ("8.0, 30.0, 250.0", \
                 "8.0, 30.0, 250.0", \
                 "8.0, 30.0, 250.0");
        }
        cell_fall (delay_clock_load) {
          index_1 ("5, 40, 320");
          index_2 ("1, 10, 100");
          values ("250.0, 262.0, 370.0", \
                 "255.0, 267.0, 375.0", \
                 "290.0, 302.0, 410.0");
        }
        fall_transition (delay_clock_load) {
          index_1 ("5, 40, 320");
          index_2 ("1, 10, 100");
          values ("8.0, 30.0, 250.0", \
                 "8.0, 30.0, 250.0", \
                 "8.0, 30.0, 250.0");
        }
      }
    }
    pin ("d") {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20.0");
        }
        fall_constraint (scalar) {
          values ("20.0");
        }
      }
    }
  }
}
