// Bit-exact model imports

package demod_model_dpi;

  import "DPI-C" function chandle dm_create(input int qam16, input int llr_scale);
  import "DPI-C" function void dm_destroy(input chandle h);
  import "DPI-C" function void dm_set_llr_scale(input chandle h, input int llr_scale);
  import "DPI-C" function void dm_set_inject(input chandle h, input int unsigned index,
                                             input int sign, input int log2_ramp);
  import "DPI-C" function void dm_reset(input chandle h);
  import "DPI-C" function void dm_push(input chandle h, input int erased, input int up,
                                       input int i, input int q);
  import "DPI-C" function int dm_trace(input chandle h, input int field);
  import "DPI-C" function int dm_phase(input chandle h);
  import "DPI-C" function int dm_correction(input chandle h);
  import "DPI-C" function int dm_revision(input chandle h);
  import "DPI-C" function int dm_set_level_registers_from(input chandle h, input int unsigned index,
                                                          input int level_control, input int gain_manual);
  import "DPI-C" function void dm_set_gain_start(input chandle h, input int gain_start);
  import "DPI-C" function int dm_gain(input chandle h);
  import "DPI-C" function int dm_error_square(input chandle h);
  import "DPI-C" function int unsigned dm_snapshot_block(input chandle h);
  import "DPI-C" function int dm_snapshot_kept(input chandle h, input int unsigned block);
  import "DPI-C" function int unsigned dm_snapshot_word(input chandle h, input int unsigned block, input int word);

  import "DPI-C" function chandle dm_link_quality_create(input int qam16);
  import "DPI-C" function void dm_link_quality_destroy(input chandle l);
  import "DPI-C" function void dm_link_quality_reset(input chandle l);
  import "DPI-C" function void dm_link_quality_input(input chandle l, input int erased, input int i, input int q,
                                                     input int gain, input int fast, input int held);
  import "DPI-C" function void dm_link_quality_output(input chandle l, input int erased, input int up,
                                                      input int error_square, input int drift,
                                                      input int drift_valid, input int drift_applied);
  import "DPI-C" function int unsigned dm_link_quality_word(input chandle l, input int word);

  import "DPI-C" function chandle dm_channel_create(input int qam16, input int operating_point,
                                                    input int unsigned seed);
  import "DPI-C" function chandle dm_channel_create_linewidth(input int qam16, input int operating_point,
                                                              input int unsigned seed, input real linewidth);
  import "DPI-C" function void dm_channel_destroy(input chandle c);
  import "DPI-C" function void dm_channel_next(input chandle c, output int i, output int q);
  import "DPI-C" function void dm_channel_next_phase(input chandle c, output int i, output int q,
                                                     output real phase);
  import "DPI-C" function int dm_operating_points(input int qam16);
  import "DPI-C" function int dm_operating_point_llr_scale(input int qam16, input int operating_point);

  // Trace fields
  localparam int DM_EST_VALID      = 0;
  localparam int DM_INDEX          = 1;
  localparam int DM_ERASED         = 2;
  localparam int DM_UP             = 3;
  localparam int DM_DECISION       = 10;
  localparam int DM_K0             = 11;
  localparam int DM_KD             = 12;
  localparam int DM_SIGN           = 13;
  localparam int DM_OVERFLOW       = 14;
  localparam int DM_OUT_VALID      = 16;
  localparam int DM_OUT_LLR        = 17;
  localparam int DM_OUT_UP         = 18;
  localparam int DM_OUT_SLIP       = 19;
  localparam int DM_OUT_GAP        = 20;
  localparam int DM_INJECT_STARTED = 21;
  localparam int DM_OUT_INDEX      = 22;
  localparam int DM_DRIFT          = 23;
  localparam int DM_DRIFT_VALID    = 24;
  localparam int DM_DECLARED       = 25;
  localparam int DM_HISTORY_COUNT  = 26;

endpackage
