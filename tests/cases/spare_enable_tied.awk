#==============================================================================
# spare_enable_tied.awk  Layout copy with a spare flip-flop's SE tied low
#==============================================================================

# Usage: awk [-v flop=NAME] -f spare_enable_tied.awk DEF DEF
# The scan enable of the spare flip-flop moves from its net to the tie net of
# its own cluster, as when the flip-flop is tied with the gates. The default
# is the first spare flip-flop of the layout.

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

pass == 1 && section == "components" && $1 == "-" && flop == "" && $2 ~ /^spare_[fg][0-9]+_flop[0-9]+$/ {
  flop = $2
}

pass == 1 && /^END COMPONENTS/ {
  if (flop == "") {
    print "spare_enable_tied.awk: no spare flip-flop found" > "/dev/stderr"
    failed = 1
    exit 1
  }
  tie = flop
  sub(/_flop[0-9]+$/, "_tie", tie)
  enable_pin = "( " flop " SE )"
  tie_pin = "( " tie " L )"
  print "spare_enable_tied.awk: " flop " SE to the net of " tie " L" > "/dev/stderr"
}

pass == 1 && section == "nets" && $1 == "-" {
  net = $2
  properties = 0
}

pass == 1 && section == "nets" && !properties {
  if (index($0, tie_pin)) {
    tie_net = net
  }
  if (index($0, enable_pin)) {
    enable_net = net
  }
  properties = (index($0, "+") > 0)
}

pass == 1 {
  next
}

#------------------------------------------------------------------------------
# Second pass
#------------------------------------------------------------------------------

section == "nets" && $1 == "-" {
  net = $2
  properties = 0
}

section == "nets" && !properties {
  plus = index($0, "+")
  position = index($0, enable_pin)
  if (net == enable_net && position && (!plus || position < plus)) {
    $0 = substr($0, 1, position - 1) substr($0, position + length(enable_pin) + 1)
    moved++
  }
  if (net == tie_net && $1 == "-") {
    sub(/^ *- [^ ]+/, "& " enable_pin)
    moved++
  }
  properties = (plus > 0)
}

{
  print
}

END {
  if (failed) {
    exit 1
  }
  if (pass != 2 || tie_net == "" || enable_net == "" || moved != 2) {
    print "spare_enable_tied.awk: tie net or scan enable pin not found (give the layout twice)" > "/dev/stderr"
    exit 1
  }
}
