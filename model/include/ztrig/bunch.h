// Per-bunch z histogram: bunch slots from the revolution marker and coarse z0 counts
#pragma once

#include <array>
#include <cstdint>

#include "ztrig/datapath.h"

namespace ztrig {

constexpr int BUNCH_SLOTS = 128;
constexpr int BUNCH_BINS = 16;
constexpr unsigned BUNCH_NO_SLOT = 0x80;
constexpr unsigned BUNCH_COUNTER_MAX = 255;
constexpr uint32_t BUNCH_COUNT_MAX = (1u << 24) - 1;

// coarse bin of a lane, or -1 when the lane has no entry in the z0 monitoring histogram
int bunch_bin(const LaneResult& lane);

class BunchMonitor {
public:
    // one core frame at its frame timing, returns {no_slot, slot[6:0]}
    unsigned step(bool timing_locked, bool good_block, bool marker);

    // one frame taken by the monitoring histograms
    void take(unsigned slot_code, const FrameResult& frame);

    void clear();
    void reset();

    uint32_t count(int slot, int bin) const;
    unsigned counters() const;
    unsigned revolution() const;

    bool synced() const { return synced_; }
    bool wrapped() const { return wrapped_; }
    bool suspect() const { return suspect_; }
    unsigned position() const { return position_; }
    unsigned length() const { return length_; }
    unsigned no_slot() const { return no_slot_; }
    unsigned missing_marker() const { return missing_marker_; }
    unsigned other_length() const { return other_length_; }

private:
    bool synced_ = false;
    bool wrapped_ = false;
    bool suspect_ = false;
    unsigned position_ = 0;
    unsigned length_ = 0;
    unsigned no_slot_ = 0;
    unsigned missing_marker_ = 0;
    unsigned other_length_ = 0;
    std::array<uint32_t, BUNCH_SLOTS * BUNCH_BINS> counts_{};
};

}
