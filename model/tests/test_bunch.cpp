#include <algorithm>
#include <initializer_list>
#include <random>
#include <vector>

#include "check.h"
#include "ztrig/bunch.h"
#include "ztrig/generator.h"
#include "ztrig_dpi.h"

using namespace ztrig;

namespace {

struct Timing {
    bool locked;
    bool good;
    bool marker;
};

constexpr Timing PLAIN{true, true, false};
constexpr Timing MARKER{true, true, true};
constexpr Timing LOST_MARKER{true, false, true};
constexpr Timing UNLOCKED{false, false, false};

// frame whose lanes carry fits at the given z0 values
FrameResult frame_with_fits(std::initializer_list<int> z0_values)
{
    FrameResult frame;
    int lane = 0;
    for (int z0 : z0_values) {
        frame.lane.at(lane).track_valid = true;
        frame.lane.at(lane).fit.valid = true;
        frame.lane.at(lane).fit.z0 = z0;
        ++lane;
    }
    return frame;
}

// z0 at the lower edge of a coarse bin
int coarse_z0(int bin)
{
    return (bin * 4 - 32) * 64;
}

unsigned step(BunchMonitor& monitor, Timing timing)
{
    return monitor.step(timing.locked, timing.good, timing.marker);
}

// steps count frames and checks that their slots follow on from first_slot
bool run_slots(BunchMonitor& monitor, Timing timing, int count, unsigned first_slot)
{
    bool ok = true;
    for (int k = 0; k < count; ++k)
        ok = step(monitor, timing) == first_slot + unsigned(k) && ok;
    return ok;
}

bool run_no_slot(BunchMonitor& monitor, Timing timing, int count)
{
    bool ok = true;
    for (int k = 0; k < count; ++k)
        ok = step(monitor, timing) == BUNCH_NO_SLOT && ok;
    return ok;
}

uint32_t total_counts(const BunchMonitor& monitor)
{
    uint32_t total = 0;
    for (int slot = 0; slot < BUNCH_SLOTS; ++slot)
        for (int bin = 0; bin < BUNCH_BINS; ++bin)
            total += monitor.count(slot, bin);
    return total;
}

}

TEST(bunch_slot_steps)
{
    BunchMonitor monitor;
    checks.expect(monitor.revolution() == 0 && monitor.counters() == 0, "reset state");

    checks.expect(run_no_slot(monitor, PLAIN, 5), "no slot before the first marker");
    checks.expect(!monitor.synced() && monitor.position() == 0, "nothing moves before the first marker");

    checks.expect(step(monitor, MARKER) == 0, "first marker gives slot 0");
    checks.expect(monitor.revolution() == 0x100, format("synced, length unmeasured: %03x", monitor.revolution()));
    checks.expect(run_slots(monitor, PLAIN, 40, 1), "slots 1 to 40 after the marker");
    checks.expect(monitor.position() == 40 && monitor.counters() == 0, "position 40, no counts");
}

// revolution of 120 frames, a marker lost to a CRC error, then a revolution of 100
TEST(bunch_worked_example)
{
    BunchMonitor monitor;
    checks.expect(run_no_slot(monitor, PLAIN, 17), "frames before the first marker");

    checks.expect(step(monitor, MARKER) == 0, "frame 0: first marker");
    checks.expect(run_slots(monitor, PLAIN, 119, 1), "frames 1 to 119");
    checks.expect(monitor.length() == 0, "length unmeasured in the first revolution");

    checks.expect(step(monitor, MARKER) == 0, "frame 120: second marker");
    checks.expect(monitor.revolution() == 0x100 + 120 && monitor.counters() == 0,
                  format("length 120 measured, no other length: %03x %06x", monitor.revolution(),
                         monitor.counters()));
    checks.expect(run_slots(monitor, PLAIN, 119, 1), "frames 121 to 239");

    checks.expect(step(monitor, LOST_MARKER) == 0, "frame 240: lost marker wraps to slot 0");
    checks.expect(monitor.missing_marker() == 1 && monitor.other_length() == 0 && monitor.length() == 120,
                  format("missing %u, other %u, length %u", monitor.missing_marker(), monitor.other_length(),
                         monitor.length()));
    checks.expect(run_slots(monitor, PLAIN, 119, 1), "frames 241 to 359");

    checks.expect(step(monitor, MARKER) == 0, "frame 360: expected marker");
    checks.expect(monitor.counters() == 0x000100, format("counters %06x", monitor.counters()));
    checks.expect(run_slots(monitor, PLAIN, 99, 1), "frames 361 to 459");

    checks.expect(step(monitor, MARKER) == 0, "frame 460: marker after 100 frames");
    checks.expect(monitor.length() == 100 && monitor.other_length() == 1,
                  format("length %u, other %u", monitor.length(), monitor.other_length()));
    checks.expect(run_slots(monitor, PLAIN, 99, 1), "frames 461 to 559");
    checks.expect(step(monitor, MARKER) == 0, "frame 560: expected marker");
    checks.expect(monitor.counters() == 0x010100 && monitor.revolution() == 0x100 + 100,
                  format("counters %06x, revolution %03x", monitor.counters(), monitor.revolution()));
}

// A revolution that gets longer is first seen as a missing marker, and the wrap then measures the
// difference as the new length. From 120 to 128 frames the slots settle on a length of 8.
TEST(bunch_longer_revolution)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 119, 1);
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 119, 1);

    checks.expect(step(monitor, PLAIN) == 0 && monitor.missing_marker() == 1 && monitor.wrapped(),
                  "wrap at 120 without a marker");
    checks.expect(run_slots(monitor, PLAIN, 7, 1), "frames 121 to 127");
    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 128 && monitor.other_length() == 1
                      && !monitor.wrapped(),
                  format("marker after 128 frames gives length %u", monitor.length()));

    for (int revolution = 0; revolution < 3; ++revolution) {
        checks.expect(run_slots(monitor, PLAIN, 127, 1), "slots 1 to 127");
        checks.expect(step(monitor, MARKER) == 0, "every marker falls on the wrap");
    }
    checks.expect(monitor.length() == 128 && monitor.other_length() == 1 && monitor.missing_marker() == 1,
                  format("length %u, other %u, missing %u", monitor.length(), monitor.other_length(),
                         monitor.missing_marker()));
}

TEST(bunch_stray_marker)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 119, 1);
    step(monitor, MARKER);
    checks.expect(monitor.length() == 120, "length 120");

    // a stray marker one frame after the real one leaves a length of 1, and every frame wraps
    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 1 && monitor.other_length() == 1,
                  format("stray marker gives length %u", monitor.length()));
    bool zero = true;
    for (int k = 0; k < 118; ++k)
        zero = step(monitor, PLAIN) == 0 && zero;
    checks.expect(zero, "slot 0 in every frame");
    checks.expect(step(monitor, MARKER) == 0 && monitor.suspect() && monitor.length() == 1,
                  "a marker after wraps without one is suspect");
    for (int k = 0; k < 119; ++k)
        step(monitor, PLAIN);
    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 0 && !monitor.suspect(),
                  "a second one in a row clears the length");
    checks.expect(run_slots(monitor, PLAIN, 119, 1), "slots 1 to 119 while the length is measured");
    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 120 && monitor.other_length() == 1,
                  format("measured again: length %u", monitor.length()));
    checks.expect(run_slots(monitor, PLAIN, 119, 1) && step(monitor, MARKER) == 0 && monitor.length() == 120,
                  "revolutions of 120 again");
}

TEST(bunch_isolated_lost_markers)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 119, 1);
    step(monitor, MARKER);
    for (int revolution = 0; revolution < 6; ++revolution) {
        run_slots(monitor, PLAIN, 119, 1);
        bool lost = revolution % 3 == 0;
        checks.expect(step(monitor, lost ? PLAIN : MARKER) == 0, "slot 0 with or without the marker");
    }
    checks.expect(monitor.length() == 120 && monitor.missing_marker() == 2 && monitor.other_length() == 0,
                  format("every third marker lost: length %u, missing %u", monitor.length(),
                         monitor.missing_marker()));
}

TEST(bunch_lock_loss)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 49, 1);
    step(monitor, MARKER);
    checks.expect(monitor.length() == 50, "length 50");
    run_slots(monitor, PLAIN, 9, 1);

    checks.expect(run_no_slot(monitor, UNLOCKED, 3), "no slot while the timing link is unlocked");
    checks.expect(!monitor.synced() && monitor.position() == 9 && monitor.length() == 50,
                  "lock loss clears synced only");
    checks.expect(monitor.revolution() == 50, format("revolution %03x", monitor.revolution()));

    checks.expect(run_no_slot(monitor, PLAIN, 20), "no slot after the relock until a marker");
    checks.expect(run_no_slot(monitor, LOST_MARKER, 1), "a bad block's marker is not taken");
    checks.expect(monitor.position() == 9 && monitor.counters() == 0, "nothing moves before the marker");

    checks.expect(step(monitor, MARKER) == 0, "first marker after the relock gives slot 0");
    checks.expect(monitor.length() == 50 && monitor.counters() == 0, "length kept, nothing counted");
    checks.expect(run_slots(monitor, PLAIN, 49, 1) && step(monitor, MARKER) == 0, "revolution of 50 again");
    checks.expect(monitor.counters() == 0, format("counters %06x", monitor.counters()));
}

TEST(bunch_position_past_127)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    checks.expect(run_slots(monitor, PLAIN, 127, 1), "slots up to 127");
    checks.expect(run_no_slot(monitor, PLAIN, 127), "positions 128 to 254 have no slot");
    checks.expect(monitor.position() == 254, format("position %u", monitor.position()));
    checks.expect(run_no_slot(monitor, PLAIN, 10), "position saturates");
    checks.expect(monitor.position() == 255 && monitor.counters() == 0, "position 255, nothing counted");

    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 255, "measured length saturates at 255");

    // a revolution of 200 frames keeps its marker and leaves 128 to 199 without a slot
    BunchMonitor long_revolution;
    step(long_revolution, MARKER);
    run_slots(long_revolution, PLAIN, 127, 1);
    run_no_slot(long_revolution, PLAIN, 72);
    checks.expect(step(long_revolution, MARKER) == 0 && long_revolution.length() == 200, "length 200");
    checks.expect(run_slots(long_revolution, PLAIN, 127, 1) && run_no_slot(long_revolution, PLAIN, 72),
                  "slots 0 to 127, then no slot");
    checks.expect(step(long_revolution, LOST_MARKER) == 0 && long_revolution.missing_marker() == 1,
                  "wrap at 200 without a marker");
}

TEST(bunch_counter_saturation)
{
    BunchMonitor monitor;
    FrameResult frame = frame_with_fits({0});
    for (int k = 0; k < 300; ++k)
        monitor.take(BUNCH_NO_SLOT, frame);
    checks.expect(monitor.no_slot() == 255 && total_counts(monitor) == 0,
                  format("no_slot %u after 300 frames", monitor.no_slot()));

    // revolution of two frames with every marker lost
    step(monitor, MARKER);
    step(monitor, PLAIN);
    step(monitor, MARKER);
    for (int k = 0; k < 600; ++k)
        step(monitor, PLAIN);
    checks.expect(monitor.missing_marker() == 255, format("missing_marker %u", monitor.missing_marker()));
    checks.expect(monitor.counters() == 0x00FFFF, format("counters %06x", monitor.counters()));
}

// A marker at another position always comes before the wrap, so each one shortens the length.
// From the saturated length of 255 down to 1 that is 254 counts, and other_length never reaches
// 255 between two core resets.
TEST(bunch_other_length_limit)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_no_slot(monitor, PLAIN, 127 + 200);
    checks.expect(step(monitor, MARKER) == 0 && monitor.length() == 255 && monitor.other_length() == 0,
                  "first measurement at the saturated position");

    // revolutions of 100 and 101 frames in turn, each a new length
    bool ok = true;
    for (int k = 0; k < 300; ++k) {
        unsigned length = k % 2 ? 101 : 100;
        for (unsigned frame = 1; frame < length; ++frame)
            step(monitor, PLAIN);
        ok = step(monitor, MARKER) == 0 && monitor.length() == length && ok;
    }
    checks.expect(ok, "every changed revolution is measured");
    checks.expect(monitor.other_length() == BUNCH_COUNTER_MAX,
                  format("other_length %u saturates", monitor.other_length()));
    checks.expect(monitor.missing_marker() == 150,
                  format("each longer revolution wraps once without a marker: missing %u", monitor.missing_marker()));
}

TEST(bunch_count_saturation)
{
    BunchMonitor monitor;
    FrameResult frame = frame_with_fits({coarse_z0(5), coarse_z0(5) + 64, coarse_z0(5) + 128, coarse_z0(5) + 255});
    for (int k = 0; k < (1 << 22) - 1; ++k)
        monitor.take(77, frame);
    checks.expect(monitor.count(77, 5) == (1u << 24) - 4, format("count %u", monitor.count(77, 5)));

    monitor.take(77, frame);
    checks.expect(monitor.count(77, 5) == BUNCH_COUNT_MAX, format("count %u", monitor.count(77, 5)));
    monitor.take(77, frame);
    checks.expect(monitor.count(77, 5) == BUNCH_COUNT_MAX, "count stays at 2^24 - 1");
    checks.expect(total_counts(monitor) == BUNCH_COUNT_MAX && monitor.no_slot() == 0, "no other word moved");
}

TEST(bunch_lanes_and_bins)
{
    BunchMonitor monitor;

    // fine bins 36 and 39 share coarse bin 9, fine bin 40 is in bin 10
    monitor.take(3, frame_with_fits({coarse_z0(9), coarse_z0(9) + 3 * 64 + 63, coarse_z0(10)}));
    checks.expect(monitor.count(3, 9) == 2 && monitor.count(3, 10) == 1 && total_counts(monitor) == 3,
                  format("bin 9 %u, bin 10 %u", monitor.count(3, 9), monitor.count(3, 10)));

    // the edges of the 64 fine bins
    monitor.take(0, frame_with_fits({-2048, 2047, -1, 0}));
    checks.expect(monitor.count(0, 0) == 1 && monitor.count(0, 15) == 1 && monitor.count(0, 7) == 1 &&
                      monitor.count(0, 8) == 1,
                  "z0 of -2048, 2047, -1 and 0 in bins 0, 15, 7 and 8");
    monitor.take(0, frame_with_fits({-2049, 2048, -32768, 32767}));
    checks.expect(total_counts(monitor) == 7, "z0 outside the fine bins adds nothing");

    // lanes without a fit or without a track
    FrameResult frame = frame_with_fits({0, 0, 0, 0});
    frame.lane[0].fit.valid = false;
    frame.lane[1].track_valid = false;
    monitor.take(127, frame);
    checks.expect(monitor.count(127, 8) == 2, format("two of four lanes count: %u", monitor.count(127, 8)));
    checks.expect(bunch_bin(frame.lane[0]) == -1 && bunch_bin(frame.lane[1]) == -1 && bunch_bin(frame.lane[2]) == 8,
                  "bunch_bin follows the lane condition");

    // an empty frame with a slot counts nothing at all
    monitor.take(1, FrameResult());
    checks.expect(total_counts(monitor) == 9 && monitor.counters() == 0, "empty frame with a slot");
}

TEST(bunch_frame_with_no_slot)
{
    BunchMonitor monitor;
    monitor.take(BUNCH_NO_SLOT, frame_with_fits({0, 64, coarse_z0(3), coarse_z0(12)}));
    monitor.take(BUNCH_NO_SLOT | 5, frame_with_fits({0}));
    monitor.take(BUNCH_NO_SLOT, FrameResult());
    checks.expect(total_counts(monitor) == 0, "nothing added without a slot");
    checks.expect(monitor.counters() == 3, format("no_slot counts every frame: %06x", monitor.counters()));
}

TEST(bunch_clear_and_reset)
{
    BunchMonitor monitor;
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 9, 1);
    step(monitor, MARKER);
    run_slots(monitor, PLAIN, 4, 1);
    step(monitor, MARKER);
    step(monitor, PLAIN);
    monitor.take(BUNCH_NO_SLOT, FrameResult());
    monitor.take(1, frame_with_fits({0, coarse_z0(15)}));
    checks.expect(monitor.counters() == 0x010001 && monitor.length() == 5 && monitor.position() == 1,
                  format("before the clear: counters %06x", monitor.counters()));

    monitor.clear();
    checks.expect(total_counts(monitor) == 0 && monitor.counters() == 0, "clear zeroes counts and counters");
    checks.expect(monitor.revolution() == 0x105 && monitor.position() == 1, "clear keeps the slot state");

    // an event right after the clear leaves its counter at one
    monitor.take(BUNCH_NO_SLOT, FrameResult());
    checks.expect(monitor.counters() == 1, format("no_slot after the clear: %06x", monitor.counters()));

    monitor.take(2, frame_with_fits({0}));
    monitor.reset();
    checks.expect(monitor.revolution() == 0 && monitor.position() == 0 && monitor.counters() == 0,
                  "reset zeroes the slot state and the counters");
    checks.expect(monitor.count(2, 8) == 1 && total_counts(monitor) == 1, "reset keeps the counts");
    checks.expect(step(monitor, PLAIN) == BUNCH_NO_SLOT && step(monitor, MARKER) == 0, "no slot until a marker");
}

// markers every length frames, some lost to bad blocks, against the frame count modulo the length
TEST(bunch_periodic_markers)
{
    std::mt19937 random(11);
    for (int trial = 0; trial < 200; ++trial) {
        int length = 2 + int(random() % 200);
        BunchMonitor monitor;
        int lost = 0;
        int last_lost = -3;
        bool ok = run_no_slot(monitor, PLAIN, int(random() % 50));
        for (int frame = 0; frame < 20 * length; ++frame) {
            // lost markers are isolated: at least two good ones between two lost ones
            bool marker = frame % length == 0;
            int revolution = frame / length;
            bool good = frame < 2 * length || revolution - last_lost < 3 || random() % 4 != 0;
            if (!good)
                last_lost = revolution;
            lost += marker && !good;
            unsigned expected = frame % length < BUNCH_SLOTS ? unsigned(frame % length) : BUNCH_NO_SLOT;
            ok = monitor.step(true, good, marker) == expected && ok;
        }
        checks.expect(ok, format("slots of a revolution of %d", length));
        checks.expect(monitor.missing_marker() == unsigned(std::min(lost, 255)) && monitor.other_length() == 0 &&
                          monitor.length() == unsigned(length),
                      format("length %d: missing %u of %d, other %u", length, monitor.missing_marker(), lost,
                             monitor.other_length()));
    }
}

TEST(bunch_dpi_layer)
{
    const Tables* tables = shared_tables(checks);
    if (!tables)
        return;
    zt_load_tables(tables_path().c_str());
    zt_set_config(320, 1, 2);
    zt_bunch_reset();
    zt_bunch_clear();

    BunchMonitor monitor;
    std::mt19937 random(3);
    for (int frame = 0; frame < 400; ++frame) {
        bool marker = frame % 37 == 5;
        bool good = random() % 4 != 0;
        bool locked = frame < 300 || frame > 320;
        int code = zt_bunch_step(locked, good, marker);
        checks.expect(unsigned(code) == monitor.step(locked, good, marker), format("slot code of frame %d", frame));

        svBitVecVal axial[7] = {};
        svBitVecVal stereo[23] = {};
        zt_generate_frame(9, frame, KIND_PHYSICS, axial, stereo);
        FrameInput input = generate_event(9, uint32_t(frame), KIND_PHYSICS).input;
        input.unusable = frame % 11 == 0 ? 0x0200 : 0;
        zt_bunch_take(code, axial, stereo, int(input.unusable));
        monitor.take(unsigned(code), decide(*tables, Config(), input));
    }

    bool same = true;
    uint32_t total = 0;
    for (int slot = 0; slot < BUNCH_SLOTS; ++slot)
        for (int bin = 0; bin < BUNCH_BINS; ++bin) {
            same = same && uint32_t(zt_bunch_count(slot, bin)) == monitor.count(slot, bin);
            total += monitor.count(slot, bin);
        }
    checks.expect(same && total > 100, format("counts match the class, %u in all", total));
    checks.expect(unsigned(zt_bunch_counters()) == monitor.counters() && monitor.no_slot() > 0 &&
                      monitor.missing_marker() > 0,
                  format("counters %06x", monitor.counters()));
    checks.expect(unsigned(zt_bunch_revolution()) == 0x100 + 37, format("revolution %03x", zt_bunch_revolution()));

    // the one-track frame of seed 1, frame 0 fits at z0 = -26, fine bin 31
    svBitVecVal axial[7] = {};
    svBitVecVal stereo[23] = {};
    zt_generate_frame(1, 0, KIND_ONE_TRACK, axial, stereo);
    zt_bunch_clear();
    checks.expect(zt_bunch_counters() == 0 && zt_bunch_revolution() == 0x100 + 37, "clear keeps the slot state");
    zt_bunch_take(100, axial, stereo, 0);
    zt_bunch_take(100, axial, stereo, 0x0400);
    checks.expect(zt_bunch_count(100, 7) == 1, format("one-track frame in bin 7: %d", zt_bunch_count(100, 7)));

    zt_bunch_reset();
    checks.expect(zt_bunch_revolution() == 0 && zt_bunch_counters() == 0 && zt_bunch_count(100, 7) == 1,
                  "reset keeps the counts");
}
