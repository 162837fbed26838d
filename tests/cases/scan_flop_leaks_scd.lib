library (scan_flop_leaks_scd) {
  /* deliberate bad input for flow/prove_scan_exception.py: SCD reaches the next state with SCE low */
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(SCE'*(D^SCD))";
    }
  }
}
