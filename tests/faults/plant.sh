#!/bin/sh
#==============================================================================
# plant.sh  Damage the input of one own check in place
#==============================================================================

# Usage: sh tests/faults/plant.sh FAULT, from the root of a project copy

set -eu

cd "$(dirname "$0")/../.."

# The Makefile decides which netlist and layout a check reads, so it is
# asked for the path rather than given one.
make_value() {
  make -s --no-print-directory --eval "print-fault-input: ; @echo \$($1)" print-fault-input
}

# A damaged file is written beside the original and renamed over it, which
# also leaves it newer than anything made from it. An absolute path would
# reach the real build behind the copied link, so it is refused.
damage() {
  target=$1
  shift
  case $target in
    /*) echo "plant.sh: $target is not inside the copy" >&2; exit 1 ;;
  esac
  if [ ! -f "$target" ]; then
    echo "plant.sh: $target not found" >&2
    exit 1
  fi
  if ! awk "$@" > "$target.fault"; then
    rm -f "$target.fault"
    exit 1
  fi
  mv "$target.fault" "$target"
  echo "plant.sh: $target damaged"
}

case ${1:-} in
  broken_chain)
    netlist=$(make_value CHECK_NETLIST)
    results=$(make_value RESULTS)
    damage "$netlist" -v chain=5 -v position=300 -f tests/cases/broken_chain.awk \
      "$results/scan_chains.txt" "$netlist"
    ;;
  reset_removed)
    patch -s -p1 < tests/cases/reset_removed.patch
    echo "plant.sh: rtl/upe_merge.sv patched"
    ;;
  no_handshake)
    netlist=$(make_value CHECK_NETLIST)
    damage "$netlist" -f tests/cases/no_handshake.awk "$netlist" "$netlist"
    ;;
  clock_unhooked)
    layout=$(make_value CLOCK_DESIGN)
    damage "$layout" -f tests/cases/clock_unhooked.awk "$layout"
    ;;
  slvt_swap)
    layout=$(make_value CHECK_DEF)
    damage "$layout" -f tests/cases/slvt_swap.awk "$layout"
    ;;
  spare_removed)
    layout=$(make_value CHECK_DEF)
    damage "$layout" -f tests/cases/spare_removed.awk "$layout" "$layout"
    ;;
  hold_arcs_removed)
    model=$(make_value HANDOFF_DIR)/$(make_value LEVEL)_func_a_fast.lib
    damage "$model" -f tests/faults/hold_arcs_removed.awk "$model"
    ;;
  *)
    echo "usage: plant.sh broken_chain|reset_removed|no_handshake|clock_unhooked|slvt_swap|spare_removed|hold_arcs_removed" >&2
    exit 1
    ;;
esac
