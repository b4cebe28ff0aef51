set skew_schedule {
  {u_fir.loop_q[0]$_DFF_P_ 0.3}
}
