# The window's dump holds nets, not pins, so the router is told to give each
# net's activity to every pin on it.
proc read_activity {scope vcd} {
  read_vcd -scope $scope -nets $vcd
}
