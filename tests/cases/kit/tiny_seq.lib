/* -----------------------------------------------------------------------------
   tiny_seq.lib  Sequential cells for the kit update tests
   ----------------------------------------------------------------------------- */
library (tiny_seq) {
  delay_model : table_lookup;
  time_unit : "1ps";
  comment : "braces } and { and a semicolon ; in a string";
  /* cell (GHOSTx1_ASAP7_75t_SL) { ff (IQ, IQN) { } } */
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.29
    pin (CLK) {
      direction : input;
      clock : true;
    }
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.2;
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
    pin (CLK) {
      direction : input;
      clock_gate_clock_pin : true;
    }
  }
  cell (DFFBANKx4_ASAP7_75t_SL) {
    area : 1.1;
    ff_bank (IQ, IQN, 4) {
      clocked_on : "CLK";
      next_state : "D";
    }
  }
  cell ("ICGx1_ASAP7_75t_SL") {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L, \
               H - - : - : N "; }
  }
  cell (TIEHIxp5_ASAP7_75t_SL) {
    area : 0.1;
    pin (H) {
      direction : output;
      function : "1";
    }
  }
  cell (DFFxp33_ASAP7_75t_SL) {
    area : 0.25;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
  }
}
