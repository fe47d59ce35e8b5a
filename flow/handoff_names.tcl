# A net that bears a port's name without reaching that port is renamed the
# same way in every session, so that netlist, SPEF and SDC name it alike.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if { $port != "NULL" && [$port getNet] != $net } {
    $net rename "net_[regsub -all {[^A-Za-z0-9_]} $name _]"
  }
}
