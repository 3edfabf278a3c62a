/* Shift model of two scan ports, written by hand: scan_out[0] has lost its arc */
library (mvm_shift_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("mvm") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0021;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0039;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.215");
        }
        fall_constraint(scalar) {
          values("0.116");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0015;
    }
  }
}
