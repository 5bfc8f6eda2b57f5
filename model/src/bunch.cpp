#include "ztrig/bunch.h"

#include <algorithm>

namespace ztrig {

namespace {

void count_up(unsigned& counter)
{
    counter = std::min(counter + 1, BUNCH_COUNTER_MAX);
}

}

// The z0 monitoring histogram's lane condition: a track on a usable axial link, a fit, and z0 in
// one of the 64 bins. track_valid already includes the link's usability.
int bunch_bin(const LaneResult& lane)
{
    if (!lane.track_valid || !lane.fit.valid)
        return -1;
    int bin = z_bin(lane.fit.z0);
    return bin < 0 ? -1 : bin >> 2;
}

unsigned BunchMonitor::step(bool timing_locked, bool good_block, bool marker)
{
    bool expected_end = synced_ && length_ != 0 && position_ + 1 == length_;

    if (!timing_locked) {
        synced_ = false;
        wrapped_ = false;
        suspect_ = false;
        return BUNCH_NO_SLOT;
    }

    if (good_block && marker) {
        if (expected_end) {
            // Two markers in a row that each came after a wrap without a marker mean the length
            // is a part of the revolution (a stray marker), so it is measured again.
            if (wrapped_ && suspect_) {
                length_ = 0;
                suspect_ = false;
            } else {
                suspect_ = wrapped_;
            }
            position_ = 0;
        } else if (synced_) {
            // after a wrap without a marker the revolution so far is one length longer
            unsigned measured = std::min(position_ + 1 + (wrapped_ ? length_ : 0), 255u);
            if (length_ != 0)
                count_up(other_length_);
            length_ = measured;
            position_ = 0;
            suspect_ = false;
        } else {
            position_ = 0;
            synced_ = true;
            suspect_ = false;
        }
        wrapped_ = false;
    } else if (synced_) {
        // a marker expected here and not seen still starts the revolution
        if (expected_end) {
            position_ = 0;
            wrapped_ = true;
            count_up(missing_marker_);
        } else {
            position_ = std::min(position_ + 1, 255u);
        }
    }

    if (!synced_ || position_ >= unsigned(BUNCH_SLOTS))
        return BUNCH_NO_SLOT;
    return position_;
}

void BunchMonitor::take(unsigned slot_code, const FrameResult& frame)
{
    if (slot_code & BUNCH_NO_SLOT) {
        count_up(no_slot_);
        return;
    }

    unsigned slot = slot_code & (BUNCH_SLOTS - 1);
    for (const LaneResult& lane : frame.lane) {
        int bin = bunch_bin(lane);
        if (bin < 0)
            continue;
        uint32_t& word = counts_[slot * BUNCH_BINS + unsigned(bin)];
        word = std::min(word + 1, BUNCH_COUNT_MAX);
    }
}

void BunchMonitor::clear()
{
    counts_.fill(0);
    no_slot_ = 0;
    missing_marker_ = 0;
    other_length_ = 0;
}

void BunchMonitor::reset()
{
    synced_ = false;
    wrapped_ = false;
    suspect_ = false;
    position_ = 0;
    length_ = 0;
    no_slot_ = 0;
    missing_marker_ = 0;
    other_length_ = 0;
}

uint32_t BunchMonitor::count(int slot, int bin) const
{
    return counts_.at(size_t(slot) * BUNCH_BINS + size_t(bin));
}

unsigned BunchMonitor::counters() const
{
    return other_length_ << 16 | missing_marker_ << 8 | no_slot_;
}

unsigned BunchMonitor::revolution() const
{
    return unsigned(synced_) << 8 | length_;
}

}
