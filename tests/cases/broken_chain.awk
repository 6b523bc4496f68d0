#==============================================================================
# broken_chain.awk  Netlist copy with one scan input rewired
#==============================================================================

# Usage: awk -v chain=N -v position=P -f broken_chain.awk scan_chains.txt NETLIST
# The scan input of the flip-flop at that place takes scan_en instead of the
# previous stage, which cuts the chain there.

FNR == NR {
  if ($1 == chain && $2 == position) {
    target = $3
    gsub(/\\/, "", target)
  }
  next
}

FNR == 1 && target == "" {
  print "broken_chain.awk: no flip-flop at chain " chain ", position " position > "/dev/stderr"
  exit 1
}

{
  name = $2
  gsub(/\\/, "", name)
  if (NF >= 2 && name == target) {
    inside = 1
  }
  if (inside && sub(/\.SI\([^)]*\)/, ".SI(scan_en)")) {
    inside = 0
    rewired++
  }
  print
}

END {
  if (rewired != 1) {
    print "broken_chain.awk: " rewired + 0 " scan inputs rewired" > "/dev/stderr"
    exit 1
  }
}
