// Scrubber line counter bound to a signal that the RTL does not have.
bind vsc_scrub vsc_probe_scrub u_enable_probe_missing (
  .ck_cmd(ck_cmd), .rst_cmd(rst_cmd), .load_line(line_loaded));
