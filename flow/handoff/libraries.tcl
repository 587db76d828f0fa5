foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
