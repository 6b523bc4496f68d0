#==============================================================================
# hold_arcs_removed.awk  Timing model without the ingress hold arcs
#==============================================================================

# Usage: awk -f hold_arcs_removed.awk MODEL
# Every hold check of an s_axis_* input is dropped. Its setup checks and the
# other pins stay as they are.

/^ *pin\(/ {
  pin = $0
  sub(/^ *pin\("?/, "", pin)
  sub(/[")].*/, "", pin)
}

!inside && pin ~ /^s_axis_/ && /^ *timing\(\) *\{/ {
  inside = 1
  depth  = 0
  group  = ""
  hold   = 0
}

inside {
  group = group $0 "\n"
  if ($0 ~ /timing_type *: *hold_/) {
    hold = 1
  }
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    inside = 0
    if (hold) {
      removed++
    } else {
      printf "%s", group
    }
  }
  next
}

{
  print
}

END {
  if (inside || removed == 0) {
    print "hold_arcs_removed.awk: no complete hold arc of an ingress pin found" > "/dev/stderr"
    exit 1
  }
}
