#==============================================================================
# spare_output_connected.awk  Layout copy with an unused spare output on a net
#==============================================================================

# Usage: awk [-v gate=NAME] [-v mapping=FILE] -f spare_output_connected.awk DEF DEF
# The output Y of an unused spare gate joins a logic net, as when a metal
# change lands on the wrong spare. The default is the first spare NOR2 of the
# layout whose output has no net and which the mapping table FILE does not
# name, and the net is the first one that lists at least two pins on its
# first line, none of them a spare's.

BEGIN {
  if (mapping != "") {
    while ((getline line < mapping) > 0) {
      split(line, field, "\t")
      named[field[2]] = 1
    }
    close(mapping)
  }
}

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

#------------------------------------------------------------------------------
# First pass
#------------------------------------------------------------------------------

pass == 1 && section == "components" && $1 == "-" {
  if (gate == "" && $2 ~ /^spare_[fg][0-9]+_nor2$/ || $2 == gate) {
    candidates[++count] = $2
  }
}

pass == 1 && section == "nets" && $1 == "-" {
  net = $2
  properties = 0
  if (target == "" && index($0, "spare_") == 0 && gsub(/\( [^ ]+ [^ ]+ \)/, "&") >= 2) {
    target = net
  }
}

pass == 1 && section == "nets" && !properties {
  line = $0
  plus = index(line, "+")
  if (plus) {
    line = substr(line, 1, plus - 1)
  }
  while (match(line, /\( [^ ]+ Y \)/)) {
    split(substr(line, RSTART, RLENGTH), pin, " ")
    connected[pin[2]] = 1
    line = substr(line, RSTART + RLENGTH)
  }
  properties = (plus > 0)
}

pass == 1 {
  next
}

#------------------------------------------------------------------------------
# Second pass
#------------------------------------------------------------------------------

FNR == 1 {
  for (number = 1; number <= count && chosen == ""; number++) {
    if (!(candidates[number] in connected) && !(candidates[number] in named)) {
      chosen = candidates[number]
    }
  }
  if (chosen == "" || target == "") {
    print "spare_output_connected.awk: no unused spare gate or no logic net found" > "/dev/stderr"
    failed = 1
    exit 1
  }
  output_pin = "( " chosen " Y )"
  print "spare_output_connected.awk: " chosen " Y to " target > "/dev/stderr"
}

section == "nets" && $1 == "-" && $2 == target {
  sub(/^ *- [^ ]+/, "& " output_pin)
  moved++
}

{
  print
}

END {
  if (failed) {
    exit 1
  }
  if (pass != 2 || moved != 1) {
    print "spare_output_connected.awk: net not found (give the layout twice)" > "/dev/stderr"
    exit 1
  }
}
