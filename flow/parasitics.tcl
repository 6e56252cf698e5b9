# parasitics of a routed database for each corner
# The kit's extraction rules are typical. Sign-off times the slow corner with
# their capacitance times 1.12 and the fast one with 0.88, and run 38's first
# sign-off read setup 0.45 ns worse than the flow had on typical parasitics,
# so the flow scales them the same way.
proc write_corner_spefs {prefix} {
  global platform_dir
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  # adjust_rc scales the extracted values, not the last adjusted ones
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
}

proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_${corner}.spef
  }
}
