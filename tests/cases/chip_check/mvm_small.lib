/* A small model of mvm for the chip-level check's bad cases: one clock, one input,
   one static input and one output. Its clock tree paths are the earliest and latest sinks, as the
   writer gives them, and not the budgets' reference. */
library (mvm_small) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,0.5");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  lu_table_template(drive) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0.001,0.1");
  }
  lu_table_template(output_slew) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001,0.1");
  }
  cell ("mvm") {
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew) {
          values("0.80000,0.90000");
        }
        cell_fall(slew) {
          values("0.80000,0.90000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("2.60000,2.70000");
        }
        cell_fall(slew) {
          values("2.60000,2.70000");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("-2.00000,-1.90000",\
                 "-2.00000,-1.90000");
        }
        fall_constraint(check) {
          values("-2.00000,-1.90000",\
                 "-2.00000,-1.90000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("2.20000,2.20000",\
                 "2.20000,2.20000");
        }
        fall_constraint(check) {
          values("2.20000,2.20000",\
                 "2.20000,2.20000");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0030;
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0020;
      max_capacitance : 0.3000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(drive) {
          values("2.70000,2.80000",\
                 "2.70000,2.80000");
        }
        rise_transition(output_slew) {
          values("0.05000,0.20000");
        }
        cell_fall(drive) {
          values("2.70000,2.80000",\
                 "2.70000,2.80000");
        }
        fall_transition(output_slew) {
          values("0.05000,0.20000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(drive) {
          values("2.90000,3.00000",\
                 "2.90000,3.00000");
        }
        rise_transition(output_slew) {
          values("0.05000,0.20000");
        }
        cell_fall(drive) {
          values("2.90000,3.00000",\
                 "2.90000,3.00000");
        }
        fall_transition(output_slew) {
          values("0.05000,0.20000");
        }
      }
    }
  }
}
