define_corners slow fast
foreach library $::env(SLOW_LIBRARIES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBRARIES) {
  read_liberty -corner fast $library
}
