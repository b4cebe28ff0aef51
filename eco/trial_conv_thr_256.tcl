# conv_thr bits whose reset value differs between 620 and 256
set inverted_registers {
  u_command.conv_thr\[2\] u_command.conv_thr\[3\] u_command.conv_thr\[5\]
  u_command.conv_thr\[6\] u_command.conv_thr\[8\] u_command.conv_thr\[9\]
}
