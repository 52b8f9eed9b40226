/* Demodulator bit-exact model */
#ifndef DEMOD_MODEL_H
#define DEMOD_MODEL_H

#ifdef __cplusplus
extern "C" {
#endif

/* Carrier pipeline */
void *dm_create(int qam16, int llr_scale);
/* Revision 0 is release 1.0, 1 is release 1.1 (dm_create takes 0) */
void *dm_create_revision(int qam16, int llr_scale, int revision);
void  dm_destroy(void *h);
void  dm_set_llr_scale(void *h, int llr_scale);
/* Scale from entry index (low 32 bits) on, up to D - 1 entries back; 0 if further back */
int   dm_set_llr_scale_from(void *h, unsigned index, int llr_scale);
/* LEVEL_CONTROL (bit 0 freeze, bit 1 manual) and GAIN_MANUAL used by the block
   ends of entry index (low 32 bits) and later; 0 if index lies before the last entry */
int   dm_set_level_registers_from(void *h, unsigned index, int level_control, int gain_manual);
/* GAIN_START of the next reset */
void  dm_set_gain_start(void *h, int gain_start);
/* Live gain code [15:0], fast mode bit 16, held bit 17, as the GAIN word */
int   dm_gain(void *h);
/* Reset, and number the first entry after every reset start instead of 0 */
void  dm_set_index_start(void *h, unsigned start);
void  dm_set_inject(void *h, unsigned index, int sign, int log2_ramp);
void  dm_reset(void *h);
void  dm_push(void *h, int erased, int up, int i, int q);
int   dm_trace(void *h, int field);
/* Unwrapped phase register and correction (quadrants) of the last estimate */
int   dm_phase(void *h);
int   dm_correction(void *h);
/* Revision of the pipeline's configuration */
int   dm_revision(void *h);
/* Demapper error square of the last entry (0 for an erasure) */
int   dm_error_square(void *h);
/* Link quality snapshot: live block count, and words 8..15 of a kept block
   (the last 256 blocks; block 0 reads zero; 0 if not kept) */
unsigned dm_snapshot_block(void *h);
int      dm_snapshot_kept(void *h, unsigned block);
unsigned dm_snapshot_word(void *h, unsigned block, int word);

/* Link quality block alone, for its unit bench */
void    *dm_link_quality_create(int qam16);
void     dm_link_quality_destroy(void *l);
void     dm_link_quality_reset(void *l);
void     dm_link_quality_input(void *l, int erased, int i, int q, int gain, int fast, int held);
void     dm_link_quality_output(void *l, int erased, int up, int error_square, int drift, int drift_valid,
                                int drift_applied);
unsigned dm_link_quality_word(void *l, int word);

/* Channel simulator */
void *dm_channel_create(int qam16, int operating_point, unsigned seed);
/* Same, with the point's linewidth times symbol period replaced */
void *dm_channel_create_linewidth(int qam16, int operating_point, unsigned seed, double linewidth);
void  dm_channel_destroy(void *c);
/* Level error in dB on the received symbol, from the next symbol on (0 at creation) */
void  dm_channel_set_gain_db(void *c, double gain_db);
void  dm_channel_next(void *c, int *i, int *q);
/* Same, with the carrier phase in 2^-14 turn, not wrapped */
void  dm_channel_next_phase(void *c, int *i, int *q, double *phase);
int   dm_operating_points(int qam16);
int   dm_operating_point_llr_scale(int qam16, int operating_point);

/* Trace fields */
enum {
  DM_EST_VALID      = 0,
  DM_INDEX          = 1,
  DM_ERASED         = 2,
  DM_UP             = 3,
  DM_I              = 4,
  DM_Q              = 5,
  DM_EST_OK         = 6,
  DM_EST            = 7,
  DM_EST_INJECTED   = 8,
  DM_THETA          = 9,
  DM_DECISION       = 10,
  DM_K0             = 11,
  DM_KD             = 12,
  DM_SIGN           = 13,
  DM_OVERFLOW       = 14,
  DM_ABS_LLR        = 15,
  DM_OUT_VALID      = 16,
  DM_OUT_LLR        = 17,
  DM_OUT_UP         = 18,
  DM_OUT_SLIP       = 19,
  DM_OUT_GAP        = 20,
  DM_INJECT_STARTED = 21,
  DM_OUT_INDEX      = 22,
  DM_TRACE_FIELDS   = 23
};

#ifdef __cplusplus
}
#endif

#endif
