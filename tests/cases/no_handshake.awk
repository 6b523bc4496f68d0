#==============================================================================
# no_handshake.awk  Netlist copy with gate enables from the select synchronizers
#==============================================================================

# Usage: awk -f no_handshake.awk NETLIST NETLIST
# Each clock gate of the mux takes its enable straight from the select
# synchronizer of its own source, so neither waits for the other to close.
# The synchronizer flip-flops have only QN, so gate A takes it as it is and
# gate B through an added inverter.

function instance_of(line) {
  name = line
  sub(/^ *[A-Za-z0-9_]+ +\\?/, "", name)
  sub(/ .*/, "", name)
  return name
}

FNR == NR {
  if ($0 ~ /^ *[A-Za-z0-9_]+ +\\?u_clock_mux\./) {
    current = instance_of($0)
  }
  if (current ~ /^u_clock_mux\.u_sync_select_[ab]\.sync_stage2_q/ && match($0, /\.QN\([^)]*\)/)) {
    side = substr(current, length("u_clock_mux.u_sync_select_") + 1, 1)
    select_n[side] = substr($0, RSTART + 4, RLENGTH - 5)
  }
  next
}

FNR == 1 {
  if (!("a" in select_n) || !("b" in select_n)) {
    print "no_handshake.awk: select synchronizers not found" > "/dev/stderr"
    exit 1
  }
}

/^ *[A-Za-z0-9_]+ +\\?/ {
  current = instance_of($0)
}

/^endmodule/ {
  print " INVx1_ASAP7_75t_L no_handshake_inv (.A(" select_n["b"] "), .Y(no_handshake_select_b));"
}

current ~ /^u_clock_mux\.u_gate_a\.u_icg$/ && sub(/\.ENA\([^)]*\)/, ".ENA(" select_n["a"] ")") {
  rewired++
}

current ~ /^u_clock_mux\.u_gate_b\.u_icg$/ && sub(/\.ENA\([^)]*\)/, ".ENA(no_handshake_select_b)") {
  rewired++
}

{
  print
}

END {
  if (rewired != 2) {
    print "no_handshake.awk: " rewired + 0 " gate enables rewired" > "/dev/stderr"
    exit 1
  }
}
