package wgu_pkg;

  // open-group slots, 24 to 32 accepted
  localparam int GROUPS = 24;

  // group states. A released or aborted slot waits in DRAIN until no forward read decided
  // against it is left, and only then becomes FREE and queues its completion.
  localparam logic [2:0] STATE_FREE    = 3'd0;
  localparam logic [2:0] STATE_OPEN    = 3'd1;
  localparam logic [2:0] STATE_SEALING = 3'd2;
  localparam logic [2:0] STATE_SEALED  = 3'd3;
  localparam logic [2:0] STATE_DRAIN   = 3'd4;

endpackage
