# CORNERS
define_corners slow fast
foreach lib $::env(JPE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(JPE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
