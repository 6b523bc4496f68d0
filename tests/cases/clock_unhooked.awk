#==============================================================================
# clock_unhooked.awk  Layout copy in which the clk_core root drives nothing
#==============================================================================

# Usage: awk -f clock_unhooked.awk DEF
# The mux output net keeps only its driver, so the tree below it, or the
# registers of a design without one, lose their clock.

/^NETS / {
  inside = 1
}

/^END NETS/ {
  inside = 0
}

inside && $1 == "-" {
  root = ($2 == "u_clock_mux.clk_core")
  if (root) {
    found++
  }
}

inside && root {
  line = $0
  kept = ""
  while (match(line, /\( [^)]* \)/)) {
    pin = substr(line, RSTART, RLENGTH)
    if (pin ~ /^\( (u_clock_mux\.u_select Y|PIN [^ ]*) \)$/) {
      kept = kept " " pin
    } else {
      removed++
    }
    line = substr(line, RSTART + RLENGTH)
  }
  if ($1 == "-") {
    $0 = "    - " $2 kept line
  } else {
    $0 = "     " kept line
  }
}

{
  print
}

END {
  if (found != 1 || removed == 0) {
    print "clock_unhooked.awk: clk_core root net not found or already bare" > "/dev/stderr"
    exit 1
  }
}
