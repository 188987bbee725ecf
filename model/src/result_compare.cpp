// ============================================================================
// result_compare.cpp  --  result file reader and frame-wise comparison
// ============================================================================
#include "result_compare.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <sstream>

namespace ccu {

// ============================================================================
// Reader
// ============================================================================

ResultFile read_result(std::istream& in, const std::string& name)
{
    ResultFile file;
    file.name = name;
    std::string text;
    int line = 0;
    auto fail = [&](const std::string& what) {
        throw InputError(name + ":" + std::to_string(line) + ": " + what);
    };

    while (std::getline(in, text)) {
        ++line;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        std::istringstream fields(text);
        std::vector<std::string> tok;
        for (std::string f; fields >> f;) tok.push_back(f);
        if (tok.empty()) continue;

        if (tok[0] == "record" || tok[0] == "marker") {
            u128 bits;
            if (tok.size() != 2 || !parse_hex(tok[1], 24, bits)) fail("expected 24 hex digits");
            bool marker = tok[0] == "marker";
            unsigned size = unsigned(bits >> 8) & 0xFF;
            if (marker && (bits & 0xFFFF) != 0) fail("marker with non-zero size or flags");
            if (!marker && size == 0) fail("record with size 0");
            file.entries.push_back(ResultEntry{marker, bits, line});
        } else if (tok[0] == "count") {
            static const char* names[] = {"received", "clustered", "link_error", "link_lost", "late",
                                          "out_of_range", "overload", "buffer_full", "reset"};
            if (tok.size() != 20) fail("count line needs a chip and nine named counters");
            char* end;
            long chip = std::strtol(tok[1].c_str(), &end, 10);
            if (*end || tok[1].empty() || chip < 0 || chip >= chips) fail("chip must be 0..7");
            if (file.counts.count(int(chip))) fail("chip counted twice");
            uint64_t values[9];
            for (int i = 0; i < 9; ++i) {
                if (tok[2 + 2 * i] != names[i]) fail(std::string("expected counter ") + names[i]);
                const std::string& v = tok[3 + 2 * i];
                if (v.empty() || v.find_first_not_of("0123456789") != std::string::npos || v.size() > 19)
                    fail("counter value must be a decimal number");
                values[i] = std::stoull(v);
            }
            ChipCounts c;
            c.received = values[0];
            c.clustered = values[1];
            c.link_error = values[2];
            c.link_lost = values[3];
            c.late = values[4];
            c.out_of_range = values[5];
            c.overload = values[6];
            c.buffer_full = values[7];
            c.reset = values[8];
            file.counts[int(chip)] = c;
        } else {
            fail("unknown item '" + tok[0] + "'");
        }
    }
    if (in.bad()) throw InputError(name + ": read error");
    return file;
}

// ============================================================================
// Comparison
// ============================================================================

namespace {

struct Placed {
    int     frame;      // ordinal of the shutter frame in its file, -1 outside every frame
    bool    marker;
    u128    bits;       // record with masked flags, or marker reason
    int64_t time;       // record: full time in 1/16 fine bins, marker: module time
};

// Records are placed by their own time, unwrapped against the last marker before them, so the
// comparison does not depend on where the markers fall in the stream.
std::vector<Placed> place(const ResultFile& file, const CompareOptions& options)
{
    struct Span {
        int64_t open;
        int64_t close;
    };
    constexpr int64_t endless = std::numeric_limits<int64_t>::max() / 32;
    std::vector<Span> spans;
    for (const ResultEntry& e : file.entries) {
        if (!e.marker) continue;
        Marker m = unpack_marker(e.bits);
        if (m.reason & reason_open) spans.push_back(Span{m.time, endless});
        if ((m.reason & reason_close) && !spans.empty() && spans.back().close == endless)
            spans.back().close = m.time;
    }
    const int64_t slack = options.marker_tolerance;
    auto frame_of = [&](int64_t sixteenths) {
        for (size_t i = 0; i < spans.size(); ++i)
            if (sixteenths >= 16 * (spans[i].open - slack) && sixteenths <= 16 * (spans[i].close + slack))
                return int(i);
        return -1;
    };

    std::vector<Placed> placed;
    int64_t reference = -1;
    for (const ResultEntry& e : file.entries) {
        if (e.marker) {
            Marker m = unpack_marker(e.bits);
            reference = 16 * m.time;
            unsigned reason = m.reason & ~options.skip_reasons;
            if (reason == 0) continue;
            placed.push_back(Placed{frame_of(reference), true, u128(reason), m.time});
        } else {
            if (reference < 0)
                throw InputError(file.name + ":" + std::to_string(e.line) + ": record before the first marker");
            Record r = unpack_record(e.bits);
            int64_t delta = (int64_t(r.t) - reference) & 0xFFFFFFFFll;
            if (delta >= (int64_t(1) << 31)) delta -= int64_t(1) << 32;
            int64_t full = reference + delta;
            r.flags &= ~options.mask_flags;
            placed.push_back(Placed{frame_of(full), false, pack_record(r), full});
        }
    }
    return placed;
}

std::string frame_name(int frame)
{
    return frame < 0 ? std::string("outside every frame") : "frame " + std::to_string(frame);
}

}  // namespace

std::string describe_record(u128 bits, int64_t full_time)
{
    Record r = unpack_record(bits);
    char text[160];
    std::snprintf(text, sizeof text, "x %.4f y %.4f t %.4f charge %u size %u flags 0x%02x",
                  r.x / 64.0, r.y / 64.0, full_time / 16.0, r.charge, r.size, r.flags);
    return text;
}

CompareSummary compare_results(const ResultFile& a, const ResultFile& b, const CompareOptions& options,
                               std::ostream& out)
{
    CompareSummary summary;
    std::map<std::pair<int, u128>, std::pair<long, long>> records;
    std::map<std::pair<int, u128>, int64_t> record_time;
    std::map<std::pair<int, unsigned>, std::pair<std::vector<int64_t>, std::vector<int64_t>>> markers;
    std::map<int, int> frames;

    for (int side = 0; side < 2; ++side) {
        for (const Placed& p : place(side == 0 ? a : b, options)) {
            frames[p.frame] = 1;
            if (p.marker) {
                auto& times = markers[{p.frame, unsigned(p.bits)}];
                (side == 0 ? times.first : times.second).push_back(p.time);
                if (side == 0) summary.markers++;
            } else {
                auto& count = records[{p.frame, p.bits}];
                (side == 0 ? count.first : count.second)++;
                record_time[{p.frame, p.bits}] = p.time;
                if (side == 0) summary.records++;
            }
        }
    }
    summary.frames = frames.size();

    // markers by reason, matched in time order within the tolerance
    char reason_text[8];
    for (auto& [key, times] : markers) {
        auto& [in_a, in_b] = times;
        std::sort(in_a.begin(), in_a.end());
        std::sort(in_b.begin(), in_b.end());
        std::snprintf(reason_text, sizeof reason_text, "0x%02x", key.second);
        size_t i = 0, j = 0;
        while (i < in_a.size() || j < in_b.size()) {
            bool take_a = j == in_b.size() || (i < in_a.size() && in_a[i] < in_b[j]);
            if (i < in_a.size() && j < in_b.size() &&
                std::llabs(in_a[i] - in_b[j]) <= options.marker_tolerance) {
                ++i;
                ++j;
                continue;
            }
            int64_t time = take_a ? in_a[i++] : in_b[j++];
            if (options.subset && !take_a) continue;
            out << frame_name(key.first) << ": marker reason " << reason_text << " time " << time << ": only in "
                << (take_a ? a.name : b.name) << '\n';
            ++summary.differences;
        }
    }

    // records as a multiset per frame
    for (const auto& [key, count] : records) {
        if (count.first == count.second) continue;
        if (options.subset && count.first < count.second) continue;
        out << frame_name(key.first) << ": record " << hex96(key.second) << " ("
            << describe_record(key.second, record_time[key]) << "): " << count.first << " in " << a.name << ", "
            << count.second << " in " << b.name << '\n';
        ++summary.differences;
    }

    // counters
    if (!options.ignore_counts) {
        for (int chip = 0; chip < chips; ++chip) {
            auto in_a = a.counts.find(chip);
            auto in_b = b.counts.find(chip);
            if (in_a == a.counts.end() && in_b == b.counts.end()) continue;
            if (in_a == a.counts.end() || in_b == b.counts.end()) {
                out << "chip " << chip << ": counters only in "
                    << (in_a == a.counts.end() ? b.name : a.name) << '\n';
                ++summary.differences;
            } else if (!(in_a->second == in_b->second)) {
                out << "chip " << chip << ": counters differ\n  " << a.name << ": "
                    << format_counts(chip, in_a->second) << "\n  " << b.name << ": "
                    << format_counts(chip, in_b->second) << '\n';
                ++summary.differences;
            }
        }
    }
    return summary;
}

}  // namespace ccu
