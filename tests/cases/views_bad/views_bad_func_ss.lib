/* ==========================================================================
   views_bad_func_ss.lib : timing model with bp_call_valid misnamed
   ========================================================================== */
library (views_bad_func_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("cmt_thread") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("marjoram_ipf") {
    area : 50695.536;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("bp_call_vld") {
      direction : input;
      capacitance : 1.0653;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 11.3505;
    }
    pin("l1i_req0_valid") {
      direction : output;
      capacitance : 0.3754;
    }
    bus("cmt_thread") {
      bus_type : cmt_thread;
      direction : input;
      pin("cmt_thread[1]") {
        direction : input;
        capacitance : 0.83;
      }
      pin("cmt_thread[0]") {
        direction : input;
        capacitance : 0.83;
      }
    }
  }
}
