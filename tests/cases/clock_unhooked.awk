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
  properties = 0
  if (root) {
    found++
  }
}

# Pins come before the first property. Properties and routed wires of the
# net are dropped, and only the closing semicolon is kept.
inside && root {
  line = $0
  closed = (line ~ /;[ \t]*$/)
  plus = index(line, "+")
  if (!properties) {
    pins = plus ? substr(line, 1, plus - 1) : line
    kept = ""
    while (match(pins, /\( [^)]* \)/)) {
      pin = substr(pins, RSTART, RLENGTH)
      if (pin ~ /^\( (u_clock_mux\.u_select Y|PIN [^ ]*) \)$/) {
        kept = kept " " pin
      } else {
        removed++
      }
      pins = substr(pins, RSTART + RLENGTH)
    }
  } else {
    kept = ""
  }
  if (plus) {
    properties = 1
  }
  if ($1 == "-") {
    kept = "    - " $2 kept
  }
  $0 = kept (closed ? " ;" : "")
  if ($0 == "") {
    next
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
