// Operation word that travels down the lane pipeline with each slot.
package lane_pkg;

  typedef enum logic [2:0] {
    STATE_KEEP,       // no state write
    STATE_AMBIENT,    // timestamp outside its window: ambient count + 1
    STATE_COMMIT,     // window move: new origin, ambient kept
    STATE_TRACKER,    // word 1 of the zone in the result register
    STATE_DRAIN,      // readout: ambient to zero, origin kept
    STATE_INIT        // initialization value
  } state_write_t;

  typedef struct packed {
    logic         valid;
    logic         timestamp;
    logic         rebase;        // rebase slot, its write port is free for clears
    logic [6:0]   zone;          // zone of the bin word
    logic [1:0]   word;          // bin word within the zone, not for timestamps
    logic         bin_read;      // rebase or readout read of the bin word
    logic         bin_zero;      // whole bin word written to zero
    logic         state_read;
    logic [7:0]   state_addr;
    state_write_t state_write;
    logic         grab_origin;   // rebase origin into the collector at A
    logic         grab_state0;   // readout state word 0 into the collector at A
    logic         grab_state1;   // readout state word 1 into the collector at A
    logic         grab_bins;     // bin word into the collector at W
    logic         last;          // last bin read of a zone
  } lane_op_t;

endpackage
