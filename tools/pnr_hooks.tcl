# ==========================================================================
# pnr_hooks.tcl : laypnr options beyond OpenROAD's own commands
# ==========================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Ports count from the mean clock arrival, so the skew is held small.
proc router_options {step} {
  switch $step {
    clock_tree {
      return [list -max_skew $::settings(max_skew)]
    }
  }
  return {}
}
