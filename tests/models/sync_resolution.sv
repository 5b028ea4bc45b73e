package sync_resolution;
  int models = 0;
  int early = 0;
  int late = 0;
endpackage
