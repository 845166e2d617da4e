# ============================================================================
# round_figures.awk
# Tests on one ECO round's count record (tab-separated key and value)
# ============================================================================

# -v test=met:  true (exit 0) when the round ends with setup and hold met
# -v test=lost: true when the round ends with less setup slack than it began
# Setup is read from sign-off's view of the round where the record has one
# (view_setup_wns_ps, eco/slack_view.tcl), else from the round's own timing.
# A record without the figures that the test needs fails it.

{ value[$1] = $2 }

END {
  setup_key = ("after_view_setup_wns_ps" in value) ? "view_setup_wns_ps" : "setup_wns_ps"
  if (!(("before_" setup_key) in value) || !(("after_" setup_key) in value) || !("after_hold_wns_ps" in value)) {
    print "round_figures: the record lacks the figures for the test " test > "/dev/stderr"
    exit 2
  }
  before = value["before_" setup_key] + 0
  after = value["after_" setup_key] + 0
  hold = value["after_hold_wns_ps"] + 0
  if (test == "met") {
    exit !(after >= 0 && hold >= 0)
  }
  if (test == "lost") {
    exit !(after < before)
  }
  print "round_figures: unknown test " test > "/dev/stderr"
  exit 2
}
