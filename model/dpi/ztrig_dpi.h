// DPI-C functions of the reference model, as imported by the testbench
#pragma once

#include "svdpi.h"

#ifdef __cplusplus
extern "C" {
#endif

void zt_load_tables(const char* directory);
void zt_set_config(int z_window, int inside_threshold, int outside_threshold);
void zt_generate_frame(int seed, int frame, int kind, svBitVecVal* axial, svBitVecVal* stereo);
void zt_encode_link(int frame, int pairs, int header, const svBitVecVal* body, svBitVecVal* blocks);
int zt_decode_link(const svBitVecVal* blocks, int pairs, int* frame, svBitVecVal* body);
void zt_decide(int frame, const svBitVecVal* axial, const svBitVecVal* stereo, int unusable, int flags,
               svBitVecVal* body);

int zt_bunch_step(int timing_locked, int good_block, int marker);
void zt_bunch_take(int slot_code, const svBitVecVal* axial, const svBitVecVal* stereo, int unusable);
int zt_bunch_count(int slot, int bin);
int zt_bunch_counters();
int zt_bunch_revolution();
void zt_bunch_clear();
void zt_bunch_reset();

#ifdef __cplusplus
}
#endif
