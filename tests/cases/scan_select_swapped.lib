library (scan_select_swapped) {
  delay_model : table_lookup;
  cell (SDFHx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!SI * !SE) + (!SI * !D) + (SE * !D)";
    }
  }
}
