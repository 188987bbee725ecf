// ============================================================================
// ccu_format.hpp  --  module constants, link words, records and geometry
// ============================================================================
#pragma once

#include <cstdint>
#include <string>

namespace ccu {

using u128 = unsigned __int128;
using i128 = __int128;

// ---------------------------------------------------------------- sizes
constexpr int     chips           = 8;
constexpr int     module_columns  = 1024;
constexpr int     module_rows     = 512;
constexpr int     chip_pixels     = 256;
constexpr int     coarse_shift    = 4;
constexpr int     epoch_shift     = 18;
constexpr int64_t chip_time_span  = int64_t(1) << 18;
constexpr int64_t module_time_end = int64_t(1) << 48;
constexpr int64_t disorder_limit  = 12800;
constexpr int64_t marker_period   = int64_t(1) << 26;
constexpr int64_t lost_reach      = 12160;
constexpr int64_t quiet_ticks     = 140;
constexpr int64_t proof_ticks     = 800;
constexpr int64_t silent_fine     = 15040;
constexpr int     default_window  = 4;

// ---------------------------------------------------------------- link word
constexpr unsigned word_hit    = 0x9;
constexpr unsigned word_marker = 0x6;
constexpr unsigned word_calib  = 0xC;

struct HitWord {
    unsigned column;
    unsigned row;
    unsigned coarse;
    unsigned fine;
    unsigned tot;
};

inline unsigned word_type(uint64_t word) { return unsigned(word >> 44) & 0xF; }

inline HitWord decode_hit(uint64_t word)
{
    return HitWord{unsigned(word >> 36) & 0xFF, unsigned(word >> 28) & 0xFF,
                   unsigned(word >> 14) & 0x3FFF, unsigned(word >> 10) & 0xF,
                   unsigned(word) & 0x3FF};
}

inline uint64_t encode_hit(const HitWord& hit)
{
    return (uint64_t(word_hit) << 44) | (uint64_t(hit.column & 0xFF) << 36) |
           (uint64_t(hit.row & 0xFF) << 28) | (uint64_t(hit.coarse & 0x3FFF) << 14) |
           (uint64_t(hit.fine & 0xF) << 10) | uint64_t(hit.tot & 0x3FF);
}

inline uint64_t encode_marker(int64_t chip_time)
{
    uint64_t wrapped = uint64_t(chip_time) & uint64_t(chip_time_span - 1);
    return (uint64_t(word_marker) << 44) | (wrapped << 10);
}

inline int64_t chip_time_of(const HitWord& hit) { return int64_t(hit.coarse) * 16 + hit.fine; }

// ---------------------------------------------------------------- geometry
struct ChipPixel {
    int chip;
    int column;
    int row;
};

inline int module_x(int chip, int column)
{
    int base = chip_pixels * (chip % 4);
    return chip < 4 ? base + column : base + chip_pixels - 1 - column;
}

inline int module_y(int chip, int row) { return chip < 4 ? row : module_rows - 1 - row; }

inline ChipPixel chip_pixel(int x, int y)
{
    int chip = (y / chip_pixels) * 4 + x / chip_pixels;
    int local = x % chip_pixels;
    if (chip < 4) return ChipPixel{chip, local, y};
    return ChipPixel{chip, chip_pixels - 1 - local, module_rows - 1 - y};
}

// ---------------------------------------------------------------- record flags
constexpr unsigned flag_seam      = 1u << 0;
constexpr unsigned flag_degraded  = 1u << 1;
constexpr unsigned flag_split     = 1u << 2;
constexpr unsigned flag_saturated = 1u << 3;
constexpr unsigned flag_overload  = 1u << 4;
constexpr unsigned flag_pileup    = 1u << 5;

constexpr unsigned reason_open     = 1u << 0;
constexpr unsigned reason_periodic = 1u << 1;
constexpr unsigned reason_drop     = 1u << 2;
constexpr unsigned reason_close    = 1u << 3;

// ---------------------------------------------------------------- records
struct Record {
    unsigned x;
    unsigned y;
    uint32_t t;
    unsigned charge;
    unsigned size;
    unsigned flags;
};

struct Marker {
    int64_t  time;
    uint32_t dropped;
    unsigned reason;
};

inline u128 pack_record(const Record& r)
{
    return (u128(r.x & 0xFFFF) << 80) | (u128(r.y & 0xFFFF) << 64) | (u128(r.t) << 32) |
           (u128(r.charge & 0xFFFF) << 16) | (u128(r.size & 0xFF) << 8) | u128(r.flags & 0xFF);
}

inline Record unpack_record(u128 bits)
{
    return Record{unsigned(bits >> 80) & 0xFFFF, unsigned(bits >> 64) & 0xFFFF,
                  uint32_t(bits >> 32), unsigned(bits >> 16) & 0xFFFF,
                  unsigned(bits >> 8) & 0xFF, unsigned(bits) & 0xFF};
}

inline u128 pack_marker(const Marker& m)
{
    return (u128(uint64_t(m.time) & uint64_t(module_time_end - 1)) << 48) |
           (u128(m.dropped & 0xFFFFFF) << 24) | (u128(m.reason & 0xFF) << 16);
}

inline Marker unpack_marker(u128 bits)
{
    return Marker{int64_t(uint64_t(bits >> 48) & uint64_t(module_time_end - 1)),
                  uint32_t(bits >> 24) & 0xFFFFFF, unsigned(bits >> 16) & 0xFF};
}

std::string hex96(u128 bits);
bool parse_hex(const std::string& text, int digits, u128& value);

// ---------------------------------------------------------------- counters
struct ChipCounts {
    uint64_t received     = 0;
    uint64_t clustered    = 0;
    uint64_t link_error   = 0;
    uint64_t link_lost    = 0;
    uint64_t late         = 0;
    uint64_t out_of_range = 0;
    uint64_t overload     = 0;
    uint64_t buffer_full  = 0;
    uint64_t reset        = 0;

    uint64_t dropped() const
    {
        return link_error + link_lost + late + out_of_range + overload + buffer_full + reset;
    }
    bool operator==(const ChipCounts& other) const;
};

std::string format_counts(int chip, const ChipCounts& counts);

}  // namespace ccu
