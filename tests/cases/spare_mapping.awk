#==============================================================================
# spare_mapping.awk  Mapping table naming one unused spare NOR2 as used
#==============================================================================

# Usage: awk [-v mapping=FILE] [-v wrong=1] -f spare_mapping.awk DEF
# Writes the rows of FILE, or a header line where none is given, and then
# one row for each pin of the first spare NOR2 whose output has no net, with
# the nets that it is on now. With wrong=1 the row of its output names the
# net of its input A, which the layout does not have.

BEGIN {
  if (mapping != "") {
    while ((getline line < mapping) > 0) {
      print line
      split(line, field, "\t")
      named[field[2]] = 1
    }
    close(mapping)
  } else {
    print "role\tinstance\tmaster\tpin\tnet"
  }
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

section == "components" && $1 == "-" && $2 ~ /^spare_[fg][0-9]+_nor2$/ && !($2 in named) {
  candidates[++count] = $2
  master[$2] = $3
}

section == "nets" && $1 == "-" {
  net = $2
  properties = 0
}

# Pins of the net ahead of its first property
section == "nets" && !properties {
  line = $0
  plus = index(line, "+")
  if (plus) {
    line = substr(line, 1, plus - 1)
  }
  while (match(line, /\( spare_[^ ]+_nor2 [ABY] \)/)) {
    split(substr(line, RSTART, RLENGTH), pin, " ")
    on_net[pin[2], pin[3]] = net
    line = substr(line, RSTART + RLENGTH)
  }
  properties = (plus > 0)
}

END {
  for (number = 1; number <= count && chosen == ""; number++) {
    gate = candidates[number]
    if (!((gate, "Y") in on_net) && (gate, "A") in on_net && (gate, "B") in on_net) {
      chosen = gate
    }
  }
  if (chosen == "") {
    print "spare_mapping.awk: no spare NOR2 with tied inputs and a free output found" > "/dev/stderr"
    exit 1
  }
  output = wrong ? on_net[chosen, "A"] : "-"
  print "held\t" chosen "\t" master[chosen] "\tA\t" on_net[chosen, "A"]
  print "held\t" chosen "\t" master[chosen] "\tB\t" on_net[chosen, "B"]
  print "held\t" chosen "\t" master[chosen] "\tY\t" output
}
