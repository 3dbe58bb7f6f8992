# Hand-off session: flow settings, four threads and the Liberty views of one corner (CORNER slow or fast)
source flow/config.tcl
set_thread_count 4
source $platform/liberty_suppressions.tcl

set corner $::env(CORNER)
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
