# ============================================================================
# check_scan_shift.awk
# Damaged copies of a netlist's scan connections
# ============================================================================

# Usage: awk -v mode=swap|break -v first=N -v second=M -f this NETLIST NETLIST
# counts the scan-in connections (.SI) in the order of the file. Mode swap
# exchanges the nets of the Nth and Mth, and mode break ties the Nth to 0.

# First pass: nets of the chosen connections
FNR == NR {
  if ($0 ~ /\.SI\(/) {
    count++
    net = $0
    sub(/.*\.SI\(/, "", net)
    sub(/\).*/, "", net)
    if (count == first) {
      first_net = net
    }
    if (count == second) {
      second_net = net
    }
  }
  if ($0 ~ /^ *[A-Za-z0-9_]+ +\\?[^ ]+ +\(/) {
    current = $2
  }
  if (count == first && $0 ~ /\.SI\(/) {
    first_instance = current
  }
  if (count == second && $0 ~ /\.SI\(/) {
    second_instance = current
  }
  next
}

FNR == 1 {
  if (first_net == "" || (mode == "swap" && second_net == "")) {
    print "no scan connection " first " or " second > "/dev/stderr"
    exit 1
  }
  if (mode == "swap") {
    printf "swapped SI of %s (%s) and %s (%s)\n", first_instance, first_net, second_instance, second_net > "/dev/stderr"
  } else {
    printf "tied SI of %s (%s) to 0\n", first_instance, first_net > "/dev/stderr"
  }
}

$0 ~ /\.SI\(/ {
  seen++
  if (seen == first) {
    replacement = mode == "swap" ? second_net : "1'b0"
    sub(/\.SI\([^)]*\)/, ".SI(" replacement ")")
  } else if (seen == second && mode == "swap") {
    sub(/\.SI\([^)]*\)/, ".SI(" first_net ")")
  }
}

{
  print
}
