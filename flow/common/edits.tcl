# Edits of a routed database
# Each net by its pins and the places of their cells, to find the nets that an edit changed
proc net_shapes {} {
  set shapes {}
  foreach net [[block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
