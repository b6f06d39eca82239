# laypnr's own commands, called by the flow's run_hook

# Each failing register or port with the share of logic, wire and skew on its worst path, and, before routing,
# whether the layout will route and where it is tightest
proc hook_reports {stage} {
  report_failing_paths -format tsv -max_count 200 -file $::report_dir/$stage.failing.tsv
  if {[regexp {^[2-4]_} $stage]} {
    check_routability -report_file $::report_dir/$stage.congestion.rpt
  }
}

# Repair on routed wires also sharpens the edges of nets into and over hardened blocks against crosstalk,
# which no limit of the project asks for. At the top that took some 12,000 buffers on the global routes and
# left them overflowing, so the top's routing turns it off.
proc hook_route_without_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Repairs keep every port's own buffer, which sign-off asks for at each port that switches; without this they
# may take one out where it does not pay for timing
proc hook_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# The tree builder spends skew on timing unless a bound stops it. 15 ps keeps the port registers near the mean
# arrival that the port budgets count from. In the tile, leaves aim at a 42 ps edge at the registers (slow
# corner) instead of the libraries' 32.6 ps, so each drives more flops and the tree has fewer and smaller
# buffers. On the release 1.3 outline an aim of 50 ps left a 30.5 ps edge at TT in sign-off, over release
# 1.2's 28.1 ps; 42 ps gave 25.2 ps for 0.01 mW more at the virus (44 and 40 ps gave 43.1 and 40.5 ps at the
# slow corner, against 36.4 ps with 42).
#
# At a top the bound is 33 ps, which the tree builder asks for (CTS-0911) once its 26 ps reserve for routing
# is counted. At 15 ps it met the bound with chains of fanout-one buffers ahead of the registers, four levels
# in the base's west columns, and the balance then had to bring every group up to them (target 331 ps, mean
# 308 ps routed). The top's own balance brings the groups within 8 ps afterwards.
proc hook_cts_options {} {
  if {$::env(LEVEL) eq "cdeq_tile"} {
    return {-max_skew 15 -max_slew 42}
  }
  return {-max_skew 33}
}

# The layout tool's extractor in its timing mode, whose figures sit closest to sign-off's
proc hook_extract_routed {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
  return done
}

# Opens, shorts and dangling wires of the routed nets, as a count
proc hook_check_wiring {} {
  return [check_wiring]
}

# Wire estimates from the extraction rules instead of the layer values of setRC.tcl. Once read, the rules
# stay for the rest of the session.
proc hook_estimate_from_rules {rules} {
  set_extraction_rules_file $rules
  return done
}
