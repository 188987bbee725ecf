// ============================================================================
// divider_check.cpp  --  divider datapath model, reference and vectors
// ============================================================================
#include <atomic>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <thread>
#include <vector>

using u64  = uint64_t;
using u128 = unsigned __int128;

// ---------------------------------------------------------------- formats
constexpr int Q_W  = 26;
constexpr int SX_W = 37;
constexpr int SY_W = 36;
constexpr int ST_W = 44;

constexpr u64 POSITION_LIMIT = 65535;               // x, y clamp
constexpr u64 TIME_LIMIT     = (u64(1) << 23) - 1;   // t offset clamp

constexpr u64 mask(int bits) { return bits >= 64 ? ~u64(0) : (u64(1) << bits) - 1; }

struct Cluster {
    u64 q, sx, sy, st, size, t_first, flags;
};

struct Record {
    u64 x, y, t, charge, size, flags;
    bool operator==(const Record& o) const
    {
        return x == o.x && y == o.y && t == o.t && charge == o.charge && size == o.size &&
               flags == o.flags;
    }
};

// ---------------------------------------------------------------- exact reference
Record reference(const Cluster& c)
{
    Record r{};
    bool clamped = false;
    u64 offset = 0;
    if (c.q == 0) {
        r.x = r.y = 0xFFFF;
    } else {
        u128 q = c.q;
        u128 x = (64 * u128(c.sx) + q) / (2 * q);
        u128 y = (64 * u128(c.sy) + q) / (2 * q);
        u128 t = (32 * u128(c.st) + q) / (2 * q);
        r.x = u64(x > POSITION_LIMIT ? POSITION_LIMIT : x);
        r.y = u64(y > POSITION_LIMIT ? POSITION_LIMIT : y);
        clamped = t > TIME_LIMIT;
        offset = u64(clamped ? TIME_LIMIT : t);
    }
    r.t = (16 * c.t_first + offset) & mask(32);
    r.charge = c.q > 0xFFFF ? 0xFFFF : c.q;
    r.size = c.size > 0xFF ? 0xFF : c.size;
    bool saturated = c.q > 0xFFFF || c.size > 0xFF || clamped;
    r.flags = (c.flags & ~u64(1u << 5)) | (saturated ? 1u << 3 : 0);
    return r;
}

// ---------------------------------------------------------------- datapath model
// Mirrors rtl/divide bit for bit; the asserts are the width claims of the proof.
std::atomic<int> failures{0};
#define CLAIM(cond)                                                                    \
    do {                                                                               \
        if (!(cond)) {                                                                 \
            if (failures++ < 20) fprintf(stderr, "claim failed: %s (line %d)\n", #cond, \
                                         __LINE__);                                    \
        }                                                                              \
    } while (0)

bool weakened = false;   // planted fault for the self-test

u64 seed_entry(u64 index) { return (u64(1) << 28) / (1025 + index); }

int msb_index(u64 q)
{
    int k = 0;
    for (int i = 0; i < Q_W; ++i)
        if ((q >> i) & 1) k = i;
    return k;
}

u64 reciprocal(u64 q)
{
    int k = msb_index(q);
    u64 d = (q << (25 - k)) & mask(26);
    u64 index = (d >> 15) & mask(10);
    u64 r0 = seed_entry(index);
    CLAIM(r0 >= (u64(1) << 17) && r0 < (u64(1) << 18));

    u64 product_low = (d & mask(18)) * r0;
    u64 product_high = (d >> 18) * r0;
    u64 p1 = (product_low + (product_high << 18)) & mask(34);
    u64 e1 = ~p1 & mask(34);
    CLAIM((u128(1) << 43) - u128(d) * r0 == u128(e1) + 1);

    u64 a = e1 >> 16;
    u64 b = e1 & mask(16);
    u64 m1 = r0 * a;
    u64 m2 = a * a;
    u64 r1 = (r0 << 27) + m1;
    CLAIM(r1 < (u64(1) << 45));
    u64 c_full = (b << 11) + m2;
    u64 c = weakened ? (c_full >> 18) : (c_full >> 17);
    CLAIM(c < (u64(1) << 18));

    u64 m3 = (r1 >> 27) * c;
    u64 r = ((r1 << 10) + m3) >> 27;
    CLAIM(r >= (u64(1) << 27) && r < (u64(1) << 28));
    return r;
}

struct Estimate {
    u64 quotient;
    bool overflow;
};

// x and y: 18 x 18 estimate, remainder mod 2^28, up to two increments
Estimate position_quotient(u64 n, u64 q, int k, u64 r)
{
    bool overflow = (n >> 16) >= q;
    u64 top = u64((u128(n) << 1) >> k) & mask(18);
    u64 estimate = ((top * (r >> 10)) >> 19) & mask(16);
    u64 low = (estimate * (q & mask(18)) + ((estimate * (q >> 18)) << 18)) & mask(28);
    u64 remainder = (n - low) & mask(28);
    u64 step = (remainder >= q) + (remainder >= 2 * q);
    if (!overflow) {
        CLAIM(remainder < 3 * q);
        CLAIM(estimate + step < (u64(1) << 16));
    }
    return {(estimate + step) & mask(16), overflow};
}

// t: 27 x 28 estimate from four partials, remainder mod 2^27, one increment
Estimate time_quotient(u64 n, u64 q, int k, u64 r)
{
    bool overflow = (n >> 23) >= q;
    u64 top = u64((u128(n) << 3) >> k) & mask(27);
    u64 a0 = top & mask(18), a1 = top >> 18;
    u64 b0 = r & mask(18), b1 = r >> 18;
    u64 sum_low = a0 * b0 + ((a1 * b0) << 18);
    u64 sum_high = a0 * b1 + ((a1 * b1) << 18);
    u128 product = u128(sum_low) + (u128(sum_high) << 18);
    u64 estimate = u64(product >> 31) & mask(23);
    u64 c0 = estimate & mask(18), c1 = estimate >> 18;
    u64 ql = q & mask(18), qh = q >> 18;
    u64 low = (c0 * ql + ((c1 * ql + c0 * qh) << 18)) & mask(27);
    u64 remainder = (n - low) & mask(27);
    u64 step = remainder >= q;
    if (!overflow) {
        CLAIM(remainder < 2 * q);
        CLAIM(estimate + step < (u64(1) << 23));
    }
    return {(estimate + step) & mask(23), overflow};
}

Record datapath(const Cluster& c)
{
    Record out{};
    u64 q = c.q;
    bool zero = q == 0;
    u64 half = q >> 1;
    u64 nx = (c.sx << 5) + half;
    u64 ny = (c.sy << 5) + half;
    u64 nt = (c.st << 4) + half;
    int k = msb_index(q);
    u64 r = zero ? 0 : reciprocal(q);
    Estimate x = position_quotient(nx, q, k, r);
    Estimate y = position_quotient(ny, q, k, r);
    Estimate t = time_quotient(nt, q, k, r);
    out.x = zero ? 0xFFFF : x.overflow ? 0xFFFF : x.quotient;
    out.y = zero ? 0xFFFF : y.overflow ? 0xFFFF : y.quotient;
    u64 offset = zero ? 0 : t.overflow ? TIME_LIMIT : t.quotient;
    out.t = ((c.t_first << 4) + offset) & mask(32);
    out.charge = q > 0xFFFF ? 0xFFFF : q;
    out.size = c.size > 0xFF ? 0xFF : c.size;
    bool saturated = q > 0xFFFF || c.size > 0xFF || (!zero && t.overflow);
    out.flags = (c.flags & ~u64(1u << 5)) | (saturated ? 1u << 3 : 0);
    return out;
}

// ---------------------------------------------------------------- sweep over q
// For every q: the reciprocal error bound, and the quotient cores on the
// numerators next to the limits, on exact multiples and on random ones.
struct SweepResult {
    u64 cases = 0, errors = 0;
    double worst_epsilon = 0;
    u64 worst_q = 0;
};

u64 exact(u64 n, u64 q) { return n / q; }

void sweep_range(u64 first, u64 last, u64 stride, SweepResult& out, u64 seed)
{
    std::mt19937_64 rng(seed);
    for (u64 q = first; q <= last; q += stride) {
        int k = msb_index(q);
        u64 r = reciprocal(q);
        u64 d = q << (25 - k);
        u128 scaled = u128(r) * d;
        u128 full = u128(1) << 53;
        if (scaled > full) {
            ++out.errors;
            continue;
        }
        double epsilon = double(u64(full - scaled)) / double(u64(1) << 53);
        if (epsilon >= 1.0 / double(u64(1) << 27) * 1.02) ++out.errors;
        if (epsilon > out.worst_epsilon) {
            out.worst_epsilon = epsilon;
            out.worst_q = q;
        }

        auto check_position = [&](u64 n, int width) {
            if (n > mask(width)) return;
            Estimate e = position_quotient(n, q, k, r);
            u64 want = exact(n, q);
            bool over = want > POSITION_LIMIT;
            ++out.cases;
            if (e.overflow != over || (!over && e.quotient != want)) ++out.errors;
        };
        auto check_time = [&](u64 n) {
            if (n > mask(49)) return;
            Estimate e = time_quotient(n, q, k, r);
            u64 want = exact(n, q);
            bool over = want > TIME_LIMIT;
            ++out.cases;
            if (e.overflow != over || (!over && e.quotient != want)) ++out.errors;
        };

        const u64 position_top = POSITION_LIMIT;
        const u64 time_top = TIME_LIMIT;
        for (u64 quotient : {u64(0), u64(1), position_top - 1, position_top,
                             position_top + 1, rng() % (position_top + 1)}) {
            u64 base = quotient * q;
            for (u64 n : {base, base + q - 1, base + q / 2, base + (rng() % q)}) {
                check_position(n, 43);
                check_position(n, 42);
            }
        }
        for (u64 quotient : {u64(0), u64(1), time_top - 1, time_top, time_top + 1,
                             rng() % (time_top + 1)}) {
            u64 base = quotient * q;
            for (u64 n : {base, base + q - 1, base + q / 2, base + (rng() % q)}) check_time(n);
        }
        check_position(mask(43), 43);
        check_time(mask(49));
    }
}

int sweep(u64 stride)
{
    unsigned threads = std::thread::hardware_concurrency();
    if (threads == 0) threads = 1;
    if (threads > 16) threads = 16;
    const u64 last = mask(Q_W);
    std::vector<SweepResult> results(threads);
    std::vector<std::thread> pool;
    u64 span = (last + threads - 1) / threads;
    for (unsigned i = 0; i < threads; ++i) {
        u64 first = 1 + u64(i) * span;
        u64 end = std::min(last, first + span - 1);
        // keep the stride lattice aligned to q = 1 in every slice
        first += (stride - (first - 1) % stride) % stride;
        pool.emplace_back([&, i, first, end] { sweep_range(first, end, stride, results[i], 7 + i); });
    }
    for (auto& t : pool) t.join();
    SweepResult total;
    for (auto& r : results) {
        total.cases += r.cases;
        total.errors += r.errors;
        if (r.worst_epsilon > total.worst_epsilon) {
            total.worst_epsilon = r.worst_epsilon;
            total.worst_q = r.worst_q;
        }
    }
    printf("sweep stride %" PRIu64 ": %" PRIu64 " quotients, %" PRIu64 " errors, %d failed claims\n",
           stride, total.cases, total.errors, failures.load());
    printf("largest reciprocal error %.4f * 2^-27 at q = %" PRIu64 "\n",
           total.worst_epsilon * double(u64(1) << 27), total.worst_q);
    return (total.errors == 0 && failures.load() == 0) ? 0 : 1;
}

// ---------------------------------------------------------------- vectors
// One line per cluster: source, the cluster fields and the expected record,
// all in hex. The testbench reads them back in this order.
Cluster random_cluster(std::mt19937_64& rng)
{
    Cluster c{};
    int kind = int(rng() % 8);
    u64 q = 1 + rng() % mask(Q_W);
    if (kind == 0) q = 1 + rng() % 64;
    if (kind == 1) q = 1 + rng() % 100000;
    if (kind == 2) q = mask(Q_W) - rng() % 64;
    c.q = q;
    if (kind < 5) {
        // physical sums: mean coordinate inside the module
        u64 px = rng() % 2048, py = rng() % 1024, pt = rng() % (u64(1) << 18);
        c.sx = std::min<u64>(u64(u128(q) * px + rng() % (q + 1)), mask(SX_W));
        c.sy = std::min<u64>(u64(u128(q) * py + rng() % (q + 1)), mask(SY_W));
        c.st = std::min<u64>(u64(u128(q) * pt + rng() % (q + 1)), mask(ST_W));
    } else {
        c.sx = rng() & mask(SX_W);
        c.sy = rng() & mask(SY_W);
        c.st = rng() & mask(ST_W);
    }
    c.size = (rng() % 4 == 0) ? rng() & 0xFFFF : rng() % 300;
    c.t_first = rng() & mask(32);
    c.flags = rng() & 0xFF;
    return c;
}

std::vector<Cluster> directed_clusters()
{
    std::vector<Cluster> list;
    auto add = [&](u64 q, u64 sx, u64 sy, u64 st) {
        list.push_back({q, sx & mask(SX_W), sy & mask(SY_W), st & mask(ST_W), 4, 0x89ABCDEF, 0x27});
    };
    const u64 qmax = mask(Q_W);
    add(0, 12345, 678, 910);
    add(0, mask(SX_W), mask(SY_W), mask(ST_W));
    add(1, 0, 0, 0);
    add(1, 1, 1, 1);
    add(1, 2047, 1023, (u64(1) << 18) - 1);
    add(1, 2048, 1024, u64(1) << 19);
    add(1, mask(SX_W), mask(SY_W), mask(ST_W));
    add(qmax, 0, 0, 0);
    add(qmax, 2047 * qmax, 1023 * qmax, ((u64(1) << 18) - 1) * qmax);
    add(qmax, mask(SX_W), mask(SY_W), mask(ST_W));
    add(2, 1, 1, 1);
    add(3, 1, 1, 1);
    add(u64(1) << 25, u64(1) << 30, u64(1) << 29, u64(1) << 40);
    add((u64(1) << 25) - 1, 1, 1, 1);
    // ties: 2q divides 64 sx + q, so x lands exactly on an integer
    for (u64 m : {u64(32), u64(64), u64(96), u64(1) << 20, (u64(1) << 25) - 32, u64(1) << 25}) {
        u64 q = 2 * m;
        if (q > qmax) continue;
        for (u64 k : {u64(1), u64(2), u64(777), u64(32736), u64(65504)}) {
            u64 s = m * (2 * k - 1) / 32;   // 32 sx = m (2k - 1) needs 32 | m
            add(q, s, s / 2, s * 2);
        }
    }
    // largest physical centroids and the quotient limits
    for (u64 q : {u64(1), u64(7), u64(65535), u64(65536), u64(1000003), qmax}) {
        add(q, 2047 * q, 1023 * q, ((u64(1) << 18) - 1) * q);
        add(q, (65535 * 2 * q - q) / 64, (65535 * 2 * q - q) / 64 + 1, (TIME_LIMIT * 2 * q) / 32);
        add(q, (65536 * 2 * q - q) / 64, 0, ((TIME_LIMIT + 1) * 2 * q) / 32);
    }
    return list;
}

int vectors(u64 count, u64 seed, bool corrupt)
{
    std::mt19937_64 rng(seed);
    std::vector<Cluster> list = directed_clusters();
    while (list.size() < count) list.push_back(random_cluster(rng));
    printf("# generated by divider_check vectors %" PRIu64 " %" PRIu64 "%s\n", count, seed,
           corrupt ? " corrupt" : "");
    if (corrupt) printf("# the expected x of the last line has its lowest bit flipped on purpose\n");
    printf("# source q sx sy st size t_first flags hits_in x y t charge size flags hits_out\n");
    int mismatches = 0;
    for (size_t i = 0; i < list.size(); ++i) {
        const Cluster& c = list[i];
        Record want = reference(c);
        Record got = datapath(c);
        if (!(want == got)) ++mismatches;
        if (corrupt && i + 1 == list.size()) want.x ^= 1;

        // chip_hits doubles as the line tag. An engine brings noise in the
        // slots of other chips, which the divider must not pass on.
        u64 source = rng() % 9;
        u64 hits_in[2] = {rng(), rng()};
        u64 hits_out[2] = {hits_in[0], hits_in[1]};
        int slot = source < 8 ? int(source) : 0;
        auto set_slot = [&](u64* hits, u64 value) {
            int word = 1 - slot / 4, shift = 16 * (slot % 4);
            hits[word] = (hits[word] & ~(u64(0xFFFF) << shift)) | (value << shift);
        };
        set_slot(hits_in, i & 0xFFFF);
        if (source < 8) {
            hits_out[0] = hits_out[1] = 0;
            set_slot(hits_out, i & 0xFFFF);
        } else {
            set_slot(hits_out, i & 0xFFFF);
        }
        printf("%" PRIx64 " %" PRIx64 " %" PRIx64 " %" PRIx64 " %" PRIx64 " %" PRIx64 " %" PRIx64
               " %" PRIx64 " %016" PRIx64 "%016" PRIx64 " %" PRIx64 " %" PRIx64 " %" PRIx64
               " %" PRIx64 " %" PRIx64 " %" PRIx64 " %016" PRIx64 "%016" PRIx64 "\n",
               source, c.q, c.sx, c.sy, c.st, c.size, c.t_first, c.flags, hits_in[0], hits_in[1],
               want.x, want.y, want.t, want.charge, want.size, want.flags, hits_out[0],
               hits_out[1]);
    }
    if (mismatches || failures.load()) {
        fprintf(stderr, "datapath model differs from the reference on %d clusters\n", mismatches);
        return 1;
    }
    return 0;
}

int main(int argc, char** argv)
{
    if (argc >= 2 && !strcmp(argv[1], "--weakened")) {
        weakened = true;
        ++argv;
        --argc;
    }
    if (argc == 3 && !strcmp(argv[1], "sweep")) return sweep(strtoull(argv[2], nullptr, 0));
    if ((argc == 4 || (argc == 5 && !strcmp(argv[4], "corrupt"))) && !strcmp(argv[1], "vectors"))
        return vectors(strtoull(argv[2], nullptr, 0), strtoull(argv[3], nullptr, 0), argc == 5);
    fprintf(stderr, "usage: divider_check [--weakened] sweep STRIDE | vectors COUNT SEED [corrupt]\n");
    return 2;
}
