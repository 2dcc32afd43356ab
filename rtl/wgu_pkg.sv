package wgu_pkg;

  // open-group slots, 24 to 32 accepted
  localparam int GROUPS = 32;

endpackage
