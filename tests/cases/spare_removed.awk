#==============================================================================
# spare_removed.awk  Layout copy without one spare cluster
#==============================================================================

# Usage: awk [-v remove=REGEX] -f spare_removed.awk DEF DEF
# The components whose names match REGEX go, with their pins, and a net left
# without a pin goes whole. The default is the full cluster nearest the
# middle of the die, which leaves the band cells around it out of reach of
# every other full cluster.

FNR == 1 {
  pass++
  section = ""
}

/^COMPONENTS / {
  section = "components"
}

/^NETS / {
  section = "nets"
}

/^END (COMPONENTS|NETS)/ {
  section = ""
}

# Pins of a net line before its first property, less the removed ones. The
# line's property part is left in tail, and the count of pins cut in cut.
function strip_pins(line,    plus, pins, kept, pin, instance) {
  plus = index(line, "+")
  pins = plus ? substr(line, 1, plus - 1) : line
  tail = plus ? substr(line, plus) : ""
  kept = ""
  cut = 0
  while (match(pins, /\( [^ ]+ [^ ]+ \)/)) {
    pin = substr(pins, RSTART, RLENGTH)
    pins = substr(pins, RSTART + RLENGTH)
    split(pin, instance, " ")
    if (instance[2] != "PIN" && instance[2] ~ remove) {
      cut++
    } else {
      kept = kept " " pin
    }
  }
  return kept
}

#------------------------------------------------------------------------------
# First pass
#------------------------------------------------------------------------------

pass == 1 && /^DIEAREA / {
  middle_x = ($3 + $7) / 2
  middle_y = ($4 + $8) / 2
}

pass == 1 && section == "components" && $1 == "-" {
  if (remove != "" && $2 ~ remove) {
    removed_components++
  }
  if ($2 ~ /^spare_f[0-9]+_/ && match($0, /\( -?[0-9]+ -?[0-9]+ \)/)) {
    cluster = $2
    sub(/_[a-z0-9]+$/, "", cluster)
    split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
    cells[cluster]++
    sum_x[cluster] += place[1]
    sum_y[cluster] += place[2]
  }
}

pass == 1 && /^END COMPONENTS/ && remove == "" {
  best = -1
  for (cluster in cells) {
    dx = sum_x[cluster] / cells[cluster] - middle_x
    dy = sum_y[cluster] / cells[cluster] - middle_y
    if (best < 0 || dx * dx + dy * dy < best) {
      best = dx * dx + dy * dy
      chosen = cluster
    }
  }
  if (best < 0) {
    print "spare_removed.awk: no full spare cluster found" > "/dev/stderr"
    failed = 1
    exit 1
  }
  remove = "^" chosen "_"
  removed_components = cells[chosen]
  print "spare_removed.awk: removing " chosen > "/dev/stderr"
}

pass == 1 && section == "nets" {
  line = $0
  if ($1 == "-") {
    net = $2
    kept_pins = 0
    cut_pins = 0
    properties = 0
    sub(/^ *- [^ ]+/, "", line)
  }
  if (!properties) {
    if (strip_pins(line) != "") {
      kept_pins++
    }
    cut_pins += cut
    properties = (tail != "")
  }
  if (line ~ /;[ \t]*$/ && cut_pins > 0) {
    touched_nets++
    if (kept_pins == 0) {
      dropped[net] = 1
      dropped_nets++
    }
  }
}

pass == 1 {
  next
}

#------------------------------------------------------------------------------
# Second pass
#------------------------------------------------------------------------------

/^COMPONENTS / {
  print "COMPONENTS " ($2 - removed_components) " ;"
  next
}

/^NETS / {
  print "NETS " ($2 - dropped_nets) " ;"
  next
}

section == "components" && $1 == "-" && $2 ~ remove {
  next
}

section == "nets" && $1 == "-" {
  net = $2
  skipping = (net in dropped)
  properties = 0
}

section == "nets" && skipping {
  next
}

section == "nets" && !properties {
  closed = ($0 ~ /;[ \t]*$/)
  if ($1 == "-") {
    line = $0
    sub(/^ *- [^ ]+/, "", line)
    kept = strip_pins(line)
    $0 = "    - " net kept (tail != "" ? " " tail : (closed ? " ;" : ""))
  } else {
    kept = strip_pins($0)
    if (kept == "" && tail == "" && !closed) {
      next
    }
    $0 = "     " kept (tail != "" ? " " tail : (closed ? " ;" : ""))
  }
  if (tail != "") {
    properties = 1
  }
}

{
  print
}

END {
  if (failed) {
    exit 1
  }
  if (pass != 2 || removed_components == 0 || touched_nets == 0) {
    print "spare_removed.awk: nothing removed (give the layout twice)" > "/dev/stderr"
    exit 1
  }
}
