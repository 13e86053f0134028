library (qps_bad_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  voltage_map ("VDD", 0.77);
  voltage_map ("VSS", 0.0);

  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 10");
  }

  cell ("qps") {
    area : 58.32;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.6;
    }
    pin ("a") {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }
    pin ("y") {
      direction : sideways;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (missing_template) {
          values ("40, 60", "50, 70");
        }
        cell_fall (delay_template) {
          values ("40, 60", "50, 70");
        }
        rise_transition (delay_template) {
          values ("10, 30", "20, 40");
        }
        fall_transition (delay_template) {
          values ("10, 30", "20, 40");
        }
      }
    }
  }
}
