# the last congestion table of a global-routing log, and a line when congestion was reported after it
/Final congestion report/ {
  table = ""
  late = 0
}
/Final congestion report/, /^Total/ {
  table = table $0 "\n"
}
/GRT-0115/ {
  late = 1
}
END {
  printf "%s", table
  if (late) {
    print "[WARNING GRT-0115] congestion left by the routes after the last congestion table"
  }
}
