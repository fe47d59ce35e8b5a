proc scan_plain_name { inst } {
  return [string map {\\ "" / .} [$inst getName]]
}

proc scan_excluded { inst } {
  set name [scan_plain_name $inst]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_tie_name { } {
  return scan_tie_low
}
