// ============================================================================
// cluster_model.cpp  --  bit-exact clustering of a stimulus
// ============================================================================
#include "cluster_model.hpp"

#include <algorithm>
#include <array>
#include <cstdint>
#include <numeric>

namespace ccu {

// ============================================================================
// Word decoding and drop rules
// ============================================================================

int64_t extend_time(int64_t chip_time, int64_t send, int64_t offset)
{
    int64_t reference = send - offset;
    int64_t delta = (chip_time - reference) & (chip_time_span - 1);
    if (delta >= chip_time_span / 2) delta -= chip_time_span;
    return send + delta;
}

namespace {

int frame_of(const std::vector<Frame>& frames, int64_t time)
{
    auto after = std::upper_bound(frames.begin(), frames.end(), time,
                                  [](int64_t t, const Frame& f) { return t < f.open; });
    if (after == frames.begin()) return -1;
    --after;
    return time < after->close ? int(after - frames.begin()) : -1;
}

}  // namespace

Classified classify_word(const Stimulus& stim, const LinkWord& word)
{
    Classified result{Fate::ignored, 0, -1};
    unsigned type = word_type(word.bits);
    bool counted = type != word_marker && type != word_calib;

    // link state first, for every word type
    for (const Outage& outage : stim.outages) {
        if (outage.chip == word.chip && word.send >= outage.down && word.send < outage.up) {
            result.fate = Fate::link_lost;
            return result;
        }
    }
    if (!counted) return result;
    if (type != word_hit) {
        result.fate = Fate::link_error;
        return result;
    }

    // time extension and chip faults
    HitWord hit = decode_hit(word.bits);
    result.module_time = extend_time(chip_time_of(hit), word.send, word.offset);
    if (word.send - result.module_time > disorder_limit) {
        result.fate = Fate::late;
        return result;
    }
    result.frame = frame_of(stim.frames, result.module_time);
    if (result.module_time > word.send || result.frame < 0) {
        result.fate = Fate::out_of_range;
        return result;
    }

    result.fate = Fate::accepted;
    return result;
}

// ============================================================================
// Clustering
// ============================================================================

namespace {

struct Hit {
    int64_t t;
    int     x;
    int     y;
    int     tot;
    int     chip;
    int     frame;
};

struct DisjointSets {
    std::vector<uint32_t> parent;
    std::vector<uint32_t> rank;

    explicit DisjointSets(size_t n) : parent(n), rank(n, 0)
    {
        std::iota(parent.begin(), parent.end(), 0u);
    }
    uint32_t find(uint32_t a)
    {
        while (parent[a] != a) {
            parent[a] = parent[parent[a]];
            a = parent[a];
        }
        return a;
    }
    void unite(uint32_t a, uint32_t b)
    {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (rank[a] < rank[b]) std::swap(a, b);
        parent[b] = a;
        if (rank[a] == rank[b]) ++rank[a];
    }
};

struct Sums {
    i128     q       = 0;
    i128     sx      = 0;
    i128     sy      = 0;
    i128     tot_t   = 0;
    int64_t  size    = 0;
    int64_t  t_first = 0;
    int64_t  t_last  = 0;
    unsigned chip_set = 0;
    unsigned touched  = 0;
    bool     split    = false;
    int      frame    = -1;
};

// ---------------------------------------------------------------- field limits
constexpr i128 q_max    = (i128(1) << 26) - 1;
constexpr i128 sx_max   = (i128(1) << 37) - 1;
constexpr i128 sy_max   = (i128(1) << 36) - 1;
constexpr i128 st_max   = (i128(1) << 44) - 1;
constexpr int64_t size_max = (int64_t(1) << 16) - 1;

i128 rounded_ratio(i128 numerator, i128 q) { return (2 * numerator + q) / (2 * q); }

// Chips that own a pixel on or next to the hit.
unsigned touched_chips(int x, int y)
{
    unsigned chips_near = 0;
    for (int dx = -1; dx <= 1; ++dx)
        for (int dy = -1; dy <= 1; ++dy) {
            int nx = x + dx;
            int ny = y + dy;
            if (nx >= 0 && nx < module_columns && ny >= 0 && ny < module_rows)
                chips_near |= 1u << chip_pixel(nx, ny).chip;
        }
    return chips_near;
}

// Time of a hit or marker that the sorter trusts, or -1 for any other word.
int64_t trusted_time(const Stimulus& stim, const LinkWord& word)
{
    unsigned type = word_type(word.bits);
    if (type != word_hit && type != word_marker) return -1;
    Classified c = classify_word(stim, word);
    if (c.fate == Fate::link_lost) return -1;
    int64_t time = type == word_hit ? c.module_time
                                    : extend_time(int64_t(word.bits >> 10) & (chip_time_span - 1), word.send,
                                                  word.offset);
    return time <= word.send ? time : -1;
}

constexpr int64_t never = INT64_MAX;

// Clusters whose last hit is at or after start and that leave before end
struct Window {
    int64_t start;
    int64_t end;
};

using ChipWindows = std::array<std::vector<Window>, chips>;

// Unproven windows of each chip of each frame, as its sorter has them. The
// frame's span runs to the next opening, and the opening counts as a
// trusted time. The chip goes unproven at the first trusted word that comes
// more than quiet_ticks after the latest trusted time, or at an outage after
// its last trusted word, and the window starts at that time's proof point
// less W + 1 ticks. The first trusted word whose time is less than
// quiet_ticks before its send time ends the window, unless the chip was
// down at any time since the opening.
std::vector<ChipWindows> unproven_windows(const Stimulus& stim)
{
    std::vector<ChipWindows> windows(stim.frames.size());
    for (size_t f = 0; f < stim.frames.size(); ++f) {
        int64_t open = stim.frames[f].open;
        int64_t end = f + 1 < stim.frames.size() ? stim.frames[f + 1].open : never;
        for (int chip = 0; chip < chips; ++chip) {
            std::vector<Window>& list = windows[f][size_t(chip)];
            auto start_from = [&](int64_t latest) {
                return ((latest >> coarse_shift) - proof_ticks - stim.window - 1) << coarse_shift;
            };
            int64_t lost = never;
            for (const Outage& outage : stim.outages)
                if (outage.chip == chip && outage.up > open && outage.down < end) lost = std::min(lost, outage.down);

            int64_t latest = open;
            int64_t last_send = open;
            bool proven = true;
            for (const LinkWord& word : stim.words) {
                if (word.chip != chip || word.send < open || word.send >= end) continue;
                int64_t time = trusted_time(stim, word);
                if (time < 0) continue;
                int64_t tick = word.send >> coarse_shift;
                if (proven && tick - (latest >> coarse_shift) > quiet_ticks) {
                    list.push_back(Window{start_from(latest), never});
                    proven = false;
                }
                if (proven) {
                    latest = std::max(latest, time);
                    last_send = word.send;
                    continue;
                }
                if (word.send >= lost) break;
                if (tick - (time >> coarse_shift) < quiet_ticks) {
                    list.back().end = word.send;
                    latest = time;
                    last_send = word.send;
                    proven = true;
                }
            }

            bool quiet = false;
            for (const Outage& outage : stim.outages)
                if (outage.chip == chip && outage.up > last_send && outage.down < end) quiet = true;
            if (proven && quiet) list.push_back(Window{start_from(latest), never});
        }
    }
    return windows;
}

// A touched chip flags the cluster when its link was down at the frame's
// opening, or when the cluster's last hit is at or after the start of one of
// the chip's unproven windows and the cluster leaves before the window ends.
// A cluster leaves once the module term of the release point passes its
// closing tick, and the send time of the word that ends the window stands
// for its arrival. Without the proof rule a loss flags the clusters that end
// at most lost_reach before it instead.
bool degraded(const Stimulus& stim, const std::vector<ChipWindows>& windows, const Sums& s, bool proof)
{
    int64_t open = stim.frames[size_t(s.frame)].open;
    int64_t reach = proof ? open : s.t_last + lost_reach;
    for (const Outage& outage : stim.outages)
        if ((s.touched >> outage.chip & 1u) && outage.down <= reach && outage.up > open) return true;
    int64_t leave = (((s.t_last >> coarse_shift) + stim.window + 1) << coarse_shift) + silent_fine;
    for (int chip = 0; chip < chips; ++chip) {
        if (!(s.touched >> chip & 1u)) continue;
        for (const Window& window : windows[size_t(s.frame)][size_t(chip)])
            if (s.t_last >= window.start && leave < window.end) return true;
    }
    return false;
}

OutputItem make_record(const Sums& s, bool lost)
{
    bool saturated = false;
    auto clamp = [&](i128 value, i128 limit) {
        if (value > limit) {
            saturated = true;
            return limit;
        }
        return value;
    };
    i128 q = clamp(s.q, q_max);
    i128 sx = clamp(s.sx, sx_max);
    i128 sy = clamp(s.sy, sy_max);
    i128 st = clamp(s.tot_t - s.q * s.t_first, st_max);
    int64_t size = int64_t(clamp(s.size, size_max));

    // centroids, rounded once
    Record r{};
    int64_t key;
    if (q == 0) {
        r.x = r.y = 0xFFFF;
        key = 16 * s.t_first;
    } else {
        r.x = unsigned(std::min<i128>(rounded_ratio(32 * sx, q), 0xFFFF));
        r.y = unsigned(std::min<i128>(rounded_ratio(32 * sy, q), 0xFFFF));
        key = 16 * s.t_first + int64_t(rounded_ratio(16 * st, q));
    }
    r.t = uint32_t(uint64_t(key));

    // record fields
    if (q > 0xFFFF || size > 0xFF) saturated = true;
    r.charge = unsigned(std::min<i128>(q, 0xFFFF));
    r.size = unsigned(std::min<int64_t>(size, 0xFF));
    r.flags = 0;
    if (__builtin_popcount(s.chip_set) > 1) r.flags |= flag_seam;
    if (lost) r.flags |= flag_degraded;
    if (s.split) r.flags |= flag_split;
    if (saturated) r.flags |= flag_saturated;
    return OutputItem{false, pack_record(r), key};
}

bool canonical_order(const OutputItem& a, const OutputItem& b)
{
    if (a.key != b.key) return a.key < b.key;
    if (a.marker != b.marker) return a.marker;
    return a.bits < b.bits;
}

}  // namespace

ModelResult run_model(const Stimulus& stim, bool proof)
{
    ModelResult result;
    std::vector<Hit> hits;

    // decode and drop
    for (const LinkWord& word : stim.words) {
        Classified c = classify_word(stim, word);
        ChipCounts& count = result.counts[word.chip];
        switch (c.fate) {
        case Fate::ignored: continue;
        case Fate::link_error: count.link_error++; break;
        case Fate::link_lost: count.link_lost++; break;
        case Fate::late: count.late++; break;
        case Fate::out_of_range: count.out_of_range++; break;
        case Fate::accepted: {
            HitWord h = decode_hit(word.bits);
            hits.push_back(Hit{c.module_time, module_x(word.chip, int(h.column)),
                               module_y(word.chip, int(h.row)), int(h.tot), word.chip, c.frame});
            count.clustered++;
            break;
        }
        }
        count.received++;
    }

    // neighbour search in time order over a per-pixel history
    std::stable_sort(hits.begin(), hits.end(), [](const Hit& a, const Hit& b) { return a.t < b.t; });
    DisjointSets sets(hits.size());
    std::vector<char> split(hits.size(), 0);
    std::vector<std::vector<uint32_t>> history(size_t(module_columns) * module_rows);
    const int64_t window = stim.window;

    for (uint32_t j = 0; j < hits.size(); ++j) {
        const Hit& hj = hits[j];
        int64_t coarse_j = hj.t >> coarse_shift;
        int64_t epoch_j = hj.t >> epoch_shift;
        for (int dx = -1; dx <= 1; ++dx) {
            int x = hj.x + dx;
            if (x < 0 || x >= module_columns) continue;
            for (int dy = -1; dy <= 1; ++dy) {
                int y = hj.y + dy;
                if (y < 0 || y >= module_rows) continue;
                const auto& list = history[size_t(x) * module_rows + y];
                for (auto it = list.rbegin(); it != list.rend(); ++it) {
                    const Hit& hi = hits[*it];
                    if (hi.frame != hj.frame || coarse_j - (hi.t >> coarse_shift) > window) break;
                    if ((hi.t >> epoch_shift) == epoch_j) {
                        sets.unite(*it, j);
                    } else {
                        split[*it] = 1;
                        split[j] = 1;
                    }
                }
            }
        }
        history[size_t(hj.x) * module_rows + hj.y].push_back(j);
    }

    // running sums per cluster
    std::vector<int32_t> slot(hits.size(), -1);
    std::vector<Sums> clusters;
    for (uint32_t j = 0; j < hits.size(); ++j) {
        uint32_t root = sets.find(j);
        if (slot[root] < 0) {
            slot[root] = int32_t(clusters.size());
            clusters.emplace_back();
            clusters.back().t_first = hits[j].t;
            clusters.back().frame = hits[j].frame;
        }
        Sums& s = clusters[size_t(slot[root])];
        const Hit& h = hits[j];
        s.q += h.tot;
        s.sx += i128(h.tot) * (2 * h.x + 1);
        s.sy += i128(h.tot) * (2 * h.y + 1);
        s.tot_t += i128(h.tot) * h.t;
        s.size += 1;
        s.t_first = std::min(s.t_first, h.t);
        s.t_last = std::max(s.t_last, h.t);
        s.chip_set |= 1u << h.chip;
        s.touched |= touched_chips(h.x, h.y);
        s.split |= split[j] != 0;
    }
    result.clusters = clusters.size();

    // frames with their markers
    for (const Frame& f : stim.frames) {
        FrameResult fr{f, {}};
        int64_t first_periodic = (f.open + marker_period - 1) / marker_period * marker_period;
        for (int64_t m = first_periodic; m < f.close; m += marker_period) {
            if (m == f.open) continue;
            fr.items.push_back(OutputItem{true, pack_marker(Marker{m, 0, reason_periodic}), 16 * m});
        }
        result.frames.push_back(std::move(fr));
    }
    std::vector<ChipWindows> windows = proof ? unproven_windows(stim) : std::vector<ChipWindows>(stim.frames.size());
    for (const Sums& s : clusters)
        result.frames[size_t(s.frame)].items.push_back(make_record(s, degraded(stim, windows, s, proof)));
    for (FrameResult& fr : result.frames) {
        std::sort(fr.items.begin(), fr.items.end(), canonical_order);
        unsigned open_reason = reason_open | (fr.frame.open % marker_period == 0 ? reason_periodic : 0);
        fr.items.insert(fr.items.begin(),
                        OutputItem{true, pack_marker(Marker{fr.frame.open, 0, open_reason}), 16 * fr.frame.open});
        fr.items.push_back(OutputItem{true, pack_marker(Marker{fr.frame.close, 0, reason_close}),
                                      16 * fr.frame.close});
    }
    return result;
}

void write_result(std::ostream& out, const ModelResult& result, const std::string& header)
{
    out << header << '\n';
    for (const FrameResult& fr : result.frames)
        for (const OutputItem& item : fr.items)
            out << (item.marker ? "marker " : "record ") << hex96(item.bits) << '\n';
    for (int chip = 0; chip < chips; ++chip) out << format_counts(chip, result.counts[chip]) << '\n';
}

}  // namespace ccu
