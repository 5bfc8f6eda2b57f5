#include "ztrig_dpi.h"

#include <cstdio>
#include <cstdlib>
#include <string>

#include "ztrig/bunch.h"
#include "ztrig/datapath.h"
#include "ztrig/generator.h"
#include "ztrig/link.h"

using namespace ztrig;

namespace {

Tables tables;
Config config;
BunchMonitor bunch;

constexpr int AXIAL_VECTOR_BITS = LANES * AXIAL_BODY_BITS;
constexpr int STEREO_VECTOR_BITS = STEREO_LINKS * STEREO_BODY_BITS;
constexpr int BLOCK_VECTOR_BITS = 120;

// A bad table or argument ends the simulation because a model that runs on wrong input
// would only produce mismatches that look like RTL bugs.
[[noreturn]] void fatal(const char* function, const std::string& message)
{
    std::fprintf(stderr, "%s: %s\n", function, message.c_str());
    std::fflush(stderr);
    std::exit(1);
}

void load(const char* function, const std::string& requested)
{
    std::string error;
    if (!load_tables(tables_directory(requested), tables, error))
        fatal(function, error);
}

void check_pairs(const char* function, int pairs)
{
    if (pairs < 1 || pairs > 3)
        fatal(function, "pairs must be 1 to 3, got " + std::to_string(pairs));
}

FrameInput unpack_frame(const svBitVecVal* axial, const svBitVecVal* stereo)
{
    BitVector axial_bits(AXIAL_VECTOR_BITS);
    BitVector stereo_bits(STEREO_VECTOR_BITS);
    axial_bits.load(axial);
    stereo_bits.load(stereo);

    FrameInput input;
    for (int a = 0; a < LANES; ++a)
        input.axial[a] = axial_bits.get(AXIAL_BODY_BITS * a, AXIAL_BODY_BITS);
    for (int l = 0; l < STEREO_LINKS; ++l)
        for (int i = 0; i < STEREO_BODY_BITS; ++i)
            input.stereo[l].set_bit(i, stereo_bits.bit(STEREO_BODY_BITS * l + i));
    return input;
}

}

void zt_load_tables(const char* directory)
{
    load("zt_load_tables", directory ? directory : "");
}

void zt_set_config(int z_window, int inside_threshold, int outside_threshold)
{
    config.z_window = unsigned(z_window) & 0xFFFF;
    config.inside_threshold = unsigned(inside_threshold) & 7;
    config.outside_threshold = unsigned(outside_threshold) & 7;
}

void zt_generate_frame(int seed, int frame, int kind, svBitVecVal* axial, svBitVecVal* stereo)
{
    if (kind < KIND_EMPTY || kind > KIND_PHYSICS)
        fatal("zt_generate_frame", "kind must be 0 to 3, got " + std::to_string(kind));
    Event event = generate_event(uint32_t(seed), uint32_t(frame), kind);

    BitVector axial_bits(AXIAL_VECTOR_BITS);
    BitVector stereo_bits(STEREO_VECTOR_BITS);
    for (int a = 0; a < LANES; ++a)
        axial_bits.set(AXIAL_BODY_BITS * a, AXIAL_BODY_BITS, event.input.axial[a]);
    for (int l = 0; l < STEREO_LINKS; ++l)
        for (int i = 0; i < STEREO_BODY_BITS; ++i)
            stereo_bits.set_bit(STEREO_BODY_BITS * l + i, event.input.stereo[l].bit(i));
    axial_bits.store(axial);
    stereo_bits.store(stereo);
}

void zt_encode_link(int frame, int pairs, int header, const svBitVecVal* body, svBitVecVal* blocks)
{
    check_pairs("zt_encode_link", pairs);
    BitVector body_bits(STEREO_BODY_BITS);
    body_bits.load(body);

    std::vector<uint64_t> encoded = encode_link(unsigned(frame), pairs, unsigned(header), body_bits);
    BitVector block_bits(BLOCK_VECTOR_BITS);
    for (int k = 0; k < pairs; ++k)
        block_bits.set(40 * k, 40, encoded[k]);
    block_bits.store(blocks);
}

int zt_decode_link(const svBitVecVal* blocks, int pairs, int* frame, svBitVecVal* body)
{
    check_pairs("zt_decode_link", pairs);
    BitVector block_bits(BLOCK_VECTOR_BITS);
    block_bits.load(blocks);

    std::vector<uint64_t> encoded(pairs);
    for (int k = 0; k < pairs; ++k)
        encoded[k] = block_bits.get(40 * k, 40);
    DecodedLink decoded = decode_link(encoded, pairs);

    BitVector body_bits(STEREO_BODY_BITS);
    for (int i = 0; i < decoded.body.width(); ++i)
        body_bits.set_bit(i, decoded.body.bit(i));
    body_bits.store(body);
    *frame = int(decoded.frame);
    return int(decoded.status);
}

void zt_decide(int frame, const svBitVecVal* axial, const svBitVecVal* stereo, int unusable, int flags,
               svBitVecVal* body)
{
    (void)frame;
    if (!tables.loaded)
        load("zt_decide", "");

    FrameInput input = unpack_frame(axial, stereo);
    input.unusable = unsigned(unusable) & 0x1FFF;
    input.flags = unsigned(flags) & 7;

    BitVector body_bits(DECISION_BODY_BITS);
    body_bits.set(0, DECISION_BODY_BITS, decide(tables, config, input).decision.pack());
    body_bits.store(body);
}

// per-bunch histogram

int zt_bunch_step(int timing_locked, int good_block, int marker)
{
    return int(bunch.step(timing_locked != 0, good_block != 0, marker != 0));
}

void zt_bunch_take(int slot_code, const svBitVecVal* axial, const svBitVecVal* stereo, int unusable)
{
    if (slot_code < 0 || slot_code > 255)
        fatal("zt_bunch_take", "slot code must be 0 to 255, got " + std::to_string(slot_code));
    if (!tables.loaded)
        load("zt_bunch_take", "");

    FrameInput input = unpack_frame(axial, stereo);
    input.unusable = unsigned(unusable) & 0x1FFF;
    bunch.take(unsigned(slot_code), decide(tables, config, input));
}

int zt_bunch_count(int slot, int bin)
{
    if (slot < 0 || slot >= BUNCH_SLOTS || bin < 0 || bin >= BUNCH_BINS)
        fatal("zt_bunch_count", "slot 0 to 127 and bin 0 to 15, got " + std::to_string(slot) + " and " +
                                    std::to_string(bin));
    return int(bunch.count(slot, bin));
}

int zt_bunch_counters()
{
    return int(bunch.counters());
}

int zt_bunch_revolution()
{
    return int(bunch.revolution());
}

void zt_bunch_clear()
{
    bunch.clear();
}

void zt_bunch_reset()
{
    bunch.reset();
}
