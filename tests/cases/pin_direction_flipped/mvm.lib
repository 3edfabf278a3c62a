/* Timing model of the small mvm, ports only */
library (mvm_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map ("VDD", 1.08);
  voltage_map ("VSS", 0.00);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("mvm") {
    pg_pin ("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    bus ("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 0.002;
    }
    bus ("data_out") {
      bus_type : data_out;
      direction : output;
    }
  }
}
