# Lists of cells and their masters, shared by the route fix's setup fix and the final stage

# The Vt swaps as write_vt_swaps writes them, or the setup fix's sizes: a
# list of instance and master pairs. A line is read as words, not as a Tcl
# list, so that an escaped bracket in a register's name stays as the
# database holds it (run 97: read as a list, u_dispatch.req_bank\[15\]$_DFF_P_
# lost its backslashes and was not found).
proc read_cell_masters {path} {
  set pairs {}
  foreach line [split [exec cat $path] \n] {
    if {[string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 2} { error "$path: not an instance and a master: $line" }
    lappend pairs $words
  }
  return $pairs
}
