# the write clock of u_tm0 early and one loop register late
set skew_schedule {
  {u_tm0.u_macro/clk0 -0.8}
  {u_fir.loop_q[0]$_DFF_P_ 0.3}
}
