/* -----------------------------------------------------------------------------
   tiny_comb.lib  Combinational cells for the kit update tests
   ----------------------------------------------------------------------------- */
library (tiny_comb) {
  delay_model : table_lookup;
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (NAND2xp33_ASAP7_75t_SL) {
    area : 0.08748
    pin (Y) {
      direction : output;
      function : "!(A B)";
    }
  }
  cell (NOR2xp67_ASAP7_75t_SL) {
    area : 0.08748
  }
}
