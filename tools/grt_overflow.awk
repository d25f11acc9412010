# ============================================================================
# grt_overflow.awk : first and last overflow of a laypnr global route log
# ============================================================================

# laypnr prints its per-layer table (GRT-0096) only after a full route, and
# each later route that ends with overflow prints one GRT-9010 line instead.
# A route without overflow prints no such line, so each routing command that
# the flow echoes starts its figure at 0.
# Output is the first table's total and the last figure, in tracks.

/^global_route( |$)/ && !/-start_incremental/ {
  last = 0
}

/GRT-0096\] Final congestion report/ {
  in_table = 1
  next
}

in_table && /^Total / {
  if ($NF !~ /^[0-9]+$/) {
    print "grt_overflow.awk: unreadable total in line " FNR ": " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  if (first == "") {
    first = $NF
  }
  last = $NF
  in_table = 0
}

/GRT-9010\]/ {
  if (!match($0, /exceed the adjusted capacity by [0-9]+ tracks/)) {
    print "grt_overflow.awk: unreadable overflow in line " FNR ": " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  split(substr($0, RSTART, RLENGTH), words, " ")
  last = words[6]
}

END {
  if (failed) {
    exit 1
  }
  if (first == "") {
    print "grt_overflow.awk: no congestion table in " FILENAME > "/dev/stderr"
    exit 1
  }
  print first, last
}
