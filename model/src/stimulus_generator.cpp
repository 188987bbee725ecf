// ============================================================================
// stimulus_generator.cpp  --  photons, chip words and lanes for a stimulus
// ============================================================================
#include "stimulus_generator.hpp"

#include "ccu_format.hpp"
#include "stimulus_check.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <set>

namespace ccu {

namespace {

constexpr int64_t fine_per_us     = 640;
constexpr int64_t marker_spacing  = 1200;
constexpr int64_t comma_period    = 16000;
constexpr int     tot_threshold   = 12;
constexpr double  mean_size       = 4.0;
constexpr int64_t no_slot         = -1;
constexpr double  pi              = 3.14159265358979323846;

// ============================================================================
// Random numbers
// ============================================================================

// Own distributions on top of mt19937_64, so a seed gives the same file with any standard library.
class Random {
public:
    explicit Random(uint64_t seed) : engine_(seed) {}

    double uniform() { return double(engine_() >> 11) * 0x1.0p-53; }
    int64_t integer(int64_t low, int64_t high) { return low + int64_t(engine_() % uint64_t(high - low + 1)); }
    double exponential(double mean) { return -mean * std::log1p(-uniform()); }
    double normal(double mean, double sd)
    {
        double u = 1.0 - uniform();
        double v = uniform();
        return mean + sd * std::sqrt(-2.0 * std::log(u)) * std::cos(2.0 * pi * v);
    }

private:
    std::mt19937_64 engine_;
};

// ============================================================================
// Lane occupancy
// ============================================================================

// A lane holds the start times of its words. Words normally start on a grid of 80 fine bins (one
// 60-bit word), so gaps never fragment the lane. The grid point at every 16,000 fine bins is kept free
// for a comma, so no more than 200 words ever pass without one. A word sent exactly 20 us after its
// arrival may sit between grid points.
class Lane {
public:
    explicit Lane(int64_t phase) : phase_(phase) {}

    bool free(int64_t s) const { return comma_start(s) == no_slot && conflict(s) == no_slot; }

    int64_t earliest(int64_t s) const
    {
        s = align_up(s);
        for (;;) {
            int64_t comma = comma_start(s);
            int64_t other = conflict(s);
            if (comma != no_slot) s = align_up(comma + comma_gap - word_spacing);
            else if (other != no_slot) s = align_up(other + word_spacing);
            else return s;
        }
    }

    int64_t latest(int64_t s, int64_t low) const
    {
        s = align_down(s);
        while (s >= low) {
            int64_t comma = comma_start(s);
            int64_t other = conflict(s);
            if (comma != no_slot) s = align_down(comma - word_spacing);
            else if (other != no_slot) s = align_down(other - word_spacing);
            else return s;
        }
        return no_slot;
    }

    void take(int64_t s) { starts_.insert(s); }

private:
    int64_t align_up(int64_t s) const { return s + ((phase_ - s) % word_spacing + word_spacing) % word_spacing; }
    int64_t align_down(int64_t s) const { return align_up(s - word_spacing + 1); }

    // a word starting at s that overlaps it, the nearest one below s first
    int64_t conflict(int64_t s) const
    {
        auto it = starts_.lower_bound(s - word_spacing + 1);
        if (it == starts_.end() || *it >= s + word_spacing) return no_slot;
        return *it;
    }

    // start of the comma slot that a word starting at s would overlap, or no_slot
    int64_t comma_start(int64_t s) const
    {
        int64_t r = ((s - phase_) % comma_period + comma_period) % comma_period;
        int64_t slot = comma_gap - word_spacing;
        if (r > comma_period - word_spacing) return s - r + comma_period;
        if (r < slot) return s - r;
        return no_slot;
    }

    int64_t           phase_;
    std::set<int64_t> starts_;
};

// ============================================================================
// Hits
// ============================================================================

struct Hit {
    int64_t t;
    int     x;
    int     y;
    int     tot;
};

struct Window {
    int64_t open;
    int64_t close;
};

double normal_cdf(double z) { return 0.5 * std::erfc(-z / std::sqrt(2.0)); }

class HitMaker {
public:
    HitMaker(const GeneratorOptions& options, Random& random, std::vector<Hit>& hits)
        : options_(options), random_(random), hits_(hits) {}

    // Gaussian charge cloud over the 5 x 5 pixels around the photon, shared by pixel area
    void photon(double px, double py, int64_t t0, const Window& w)
    {
        double energy = std::clamp(random_.normal(300.0, 30.0), 50.0, 1000.0);
        int ix = int(std::floor(px));
        int iy = int(std::floor(py));
        double sigma = options_.cloud_sigma;
        for (int x = ix - 2; x <= ix + 2; ++x) {
            if (x < 0 || x >= module_columns) continue;
            double share_x = normal_cdf((x + 1 - px) / sigma) - normal_cdf((x - px) / sigma);
            for (int y = iy - 2; y <= iy + 2; ++y) {
                if (y < 0 || y >= module_rows) continue;
                double share_y = normal_cdf((y + 1 - py) / sigma) - normal_cdf((y - py) / sigma);
                int tot = int(std::lround(share_x * share_y * energy));
                if (tot < tot_threshold) continue;
                add(x, y, t0 + time_walk(tot) + random_.integer(0, 7), std::min(tot, 1023), w);
            }
        }
    }

    void add(int x, int y, int64_t t, int tot, const Window& w)
    {
        if (t >= w.open && t < w.close) hits_.push_back(Hit{t, x, y, tot});
    }

private:
    static int64_t time_walk(int tot) { return std::lround(600.0 / tot); }

    const GeneratorOptions& options_;
    Random&                 random_;
    std::vector<Hit>&       hits_;
};

// ============================================================================
// Directed patterns
// ============================================================================

int64_t tick_time(int64_t coarse, Random& random) { return coarse * 16 + random.integer(0, 15); }

void corner_diagonal(int index, int64_t t, const Window& w, Random& random, HitMaker& maker)
{
    for (int k = 1; k <= 3; ++k) {
        int left = chip_pixels * k - 1;
        int64_t c = t >> coarse_shift;
        if (index % 2 == 0) {
            maker.add(left, chip_pixels - 1, tick_time(c, random), 120, w);
            maker.add(left + 1, chip_pixels, tick_time(c + 1, random), 110, w);
        } else {
            maker.add(left + 1, chip_pixels - 1, tick_time(c, random), 120, w);
            maker.add(left, chip_pixels, tick_time(c + 1, random), 110, w);
        }
    }
}

// Four corner clusters and two edge clusters that only the centre hit joins, plus the centre
// pixel firing a second time within the window.
void six_merge(int64_t t, int window, const Window& w, Random& random, HitMaker& maker)
{
    int x = int(random.integer(2, module_columns - 3));
    int y = int(random.integer(2, module_rows - 3));
    int64_t c = t >> coarse_shift;
    for (int dx : {-1, 1})
        for (int dy : {-1, 1}) maker.add(x + dx, y + dy, tick_time(c - window, random), 80, w);
    maker.add(x, y, tick_time(c, random), 200, w);
    maker.add(x, y - 1, tick_time(c + window, random), 60, w);
    maker.add(x, y + 1, tick_time(c + window, random), 60, w);
    maker.add(x, y, tick_time(c + window, random), 40, w);
}

// A 2 x 2 block whose hits sit on both sides of an epoch boundary, one tick apart.
void epoch_straddle(int index, int64_t boundary, const Window& w, Random& random, HitMaker& maker)
{
    int x = 20 + 10 * (index % 95);
    int y = 40 + 10 * ((index / 95) % 40);
    int64_t c = boundary >> coarse_shift;
    maker.add(x, y, tick_time(c - 1, random), 150, w);
    maker.add(x + 1, y, tick_time(c - 1, random), 90, w);
    maker.add(x, y + 1, tick_time(c, random), 70, w);
    maker.add(x + 1, y + 1, tick_time(c + 1, random), 40, w);
}

// A track of 300 hits of ToT 300 inside one chip, so record charge and size both saturate.
void saturating_track(int64_t t, int window, const Window& w, Random& random, HitMaker& maker)
{
    int chip = int(random.integer(0, chips - 1));
    int x0 = chip_pixels * (chip % 4) + int(random.integer(8, 200));
    int y0 = chip_pixels * (chip / 4) + int(random.integer(8, 220));
    int step = std::min(window, 4);
    int64_t c = t >> coarse_shift;
    for (int k = 0; k < 300; ++k) {
        int row = k / 20;
        int column = row % 2 == 0 ? k % 20 : 19 - k % 20;
        maker.add(x0 + column, y0 + row, tick_time(c + int64_t(k) * step, random), 300, w);
    }
}

// ============================================================================
// Seams and corners
// ============================================================================

void seam_point(Random& random, double& px, double& py)
{
    int seam = int(random.integer(0, 9));
    if (seam < 6) {
        px = chip_pixels * (1 + seam % 3) - 0.5 + random.uniform();
        py = chip_pixels * (seam / 3) + 1 + random.uniform() * (chip_pixels - 2);
    } else {
        px = chip_pixels * (seam - 6) + 1 + random.uniform() * (chip_pixels - 2);
        py = chip_pixels - 0.5 + random.uniform();
    }
}

void corner_point(Random& random, double& px, double& py)
{
    int corner = int(random.integer(1, 3));
    px = chip_pixels * corner + (random.uniform() - 0.5) * 0.4;
    py = chip_pixels + (random.uniform() - 0.5) * 0.4;
}

// ============================================================================
// Output lines
// ============================================================================

struct Line {
    int64_t     time;
    int         order;
    int         chip;
    int         lane;
    std::string text;

    bool operator<(const Line& o) const
    {
        if (time != o.time) return time < o.time;
        if (order != o.order) return order < o.order;
        if (chip != o.chip) return chip < o.chip;
        return lane < o.lane;
    }
};

std::string word_text(int chip, int lane, int64_t send, uint64_t bits)
{
    char text[64];
    std::snprintf(text, sizeof text, "word %d %d %lld %012llx", chip, lane, (long long)send,
                  (unsigned long long)bits);
    return text;
}

struct OffsetSegment {
    int64_t from;
    int64_t offset;
};

int64_t offset_at(const std::vector<OffsetSegment>& segments, int64_t time)
{
    int64_t offset = segments.front().offset;
    for (const OffsetSegment& s : segments)
        if (s.from <= time) offset = s.offset;
    return offset;
}

}  // namespace

// ============================================================================
// Generator
// ============================================================================

GeneratorReport generate_stimulus(const GeneratorOptions& options, const std::string& header, std::ostream& out)
{
    GeneratorReport report;
    Random random(options.seed);
    std::vector<Line> lines;

    // ------------------------------------------------------------ checks
    if (options.window < 1 || options.window > 15) throw GeneratorError("window must be 1..15");
    if (options.frames < 1) throw GeneratorError("at least one frame is needed");
    if (options.duration_us < 2.0) throw GeneratorError("a frame must last at least 2 us");
    if (options.gap_us < 23.0) throw GeneratorError("frames must be at least 23 us apart (disorder plus markers)");
    for (int chip = 0; chip < chips; ++chip)
        if (options.rate_mhits / chips + options.chip_extra_mhits[chip] > 16.0)
            throw GeneratorError("chip " + std::to_string(chip) + " would exceed 16 Mhit/s");

    // ------------------------------------------------------------ frames and offsets
    std::vector<Window> frames;
    int64_t duration = std::llround(options.duration_us * fine_per_us);
    int64_t period = duration + std::llround(options.gap_us * fine_per_us);
    for (int k = 0; k < options.frames; ++k) {
        int64_t open = options.start + k * period;
        frames.push_back(Window{open, open + duration});
        lines.push_back(Line{open, 1, 0, 0, "shutter open " + std::to_string(open)});
        lines.push_back(Line{open + duration, 1, 0, 0, "shutter close " + std::to_string(open + duration)});
    }
    if (frames.back().close + period >= module_time_end) throw GeneratorError("frames run past 48-bit module time");

    std::array<int64_t, chips> path_delay;
    for (auto& d : path_delay) d = random.integer(0, options.path_delay_max);
    std::array<std::vector<OffsetSegment>, chips> offsets;
    for (const Window& f : frames)
        for (int chip = 0; chip < chips; ++chip) offsets[chip].push_back(OffsetSegment{f.open, f.open + path_delay[chip]});

    // ------------------------------------------------------------ link events
    struct Outage {
        int64_t down;
        int64_t up;
        bool    power_cycle;
    };
    std::array<std::vector<Outage>, chips> outages;
    for (const LinkEventRequest& e : options.link_events) {
        if (e.chip < 0 || e.chip >= chips || e.to_us <= e.from_us || e.from_us < 0)
            throw GeneratorError("link event needs a chip 0..7 and 0 <= from < to");
        int64_t down = options.start + std::llround(e.from_us * fine_per_us);
        int64_t up = options.start + std::llround(e.to_us * fine_per_us);
        outages[e.chip].push_back(Outage{down, up, e.power_cycle});
        lines.push_back(Line{down, 1, e.chip, 0, "down " + std::to_string(e.chip) + " " + std::to_string(down)});
        lines.push_back(Line{up, 1, e.chip, 0, "up " + std::to_string(e.chip) + " " + std::to_string(up)});
        if (e.power_cycle) offsets[e.chip].push_back(OffsetSegment{up, up + random.integer(0, options.path_delay_max)});
    }
    for (auto& segments : offsets) {
        std::stable_sort(segments.begin(), segments.end(),
                         [](const OffsetSegment& a, const OffsetSegment& b) { return a.from < b.from; });
    }
    for (int chip = 0; chip < chips; ++chip)
        for (const OffsetSegment& s : offsets[chip])
            lines.push_back(Line{s.from, 0, chip, 0,
                                 "offset " + std::to_string(chip) + " " + std::to_string(s.offset)});
    auto chip_off = [&](int chip, int64_t t) {
        for (const Outage& o : outages[chip])
            if (o.power_cycle && t >= o.down && t < o.up) return true;
        return false;
    };

    // ------------------------------------------------------------ photons and noise
    std::vector<Hit> hits;
    HitMaker maker(options, random, hits);
    int64_t guard = options.path_delay_max;
    for (const Window& f : frames) {
        Window live{f.open + guard, f.close};
        double span_us = double(live.close - live.open) / fine_per_us;
        auto poisson_times = [&](double mhits_per_us, auto&& place) {
            if (mhits_per_us <= 0) return;
            double t = 0;
            for (;;) {
                t += random.exponential(1.0 / mhits_per_us);
                if (t >= span_us) break;
                place(live.open + int64_t(t * fine_per_us));
            }
        };
        poisson_times(options.rate_mhits / mean_size, [&](int64_t t0) {
            double px, py, pick = random.uniform();
            if (pick < options.corner_fraction) corner_point(random, px, py);
            else if (pick < options.corner_fraction + options.seam_fraction) seam_point(random, px, py);
            else {
                px = random.uniform() * module_columns;
                py = random.uniform() * module_rows;
            }
            maker.photon(px, py, t0, live);
            report.photons++;
        });
        for (int chip = 0; chip < chips; ++chip) {
            poisson_times(options.chip_extra_mhits[chip] / mean_size, [&](int64_t t0) {
                double px = chip_pixels * (chip % 4) + random.uniform() * chip_pixels;
                double py = chip_pixels * (chip / 4) + random.uniform() * chip_pixels;
                maker.photon(px, py, t0, live);
                report.photons++;
            });
        }
        poisson_times(options.noise_mhits, [&](int64_t t0) {
            int x = int(random.integer(0, module_columns - 1));
            int y = int(random.integer(0, module_rows - 1));
            int tot = int(random.integer(1, 40));
            maker.add(x, y, t0, tot, live);
        });
    }

    // ------------------------------------------------------------ directed patterns
    int pattern_index = 0;
    for (const PatternRequest& p : options.patterns) {
        for (int n = 0; n < p.count; ++n, ++pattern_index) {
            const Window& f = frames[size_t(pattern_index) % frames.size()];
            Window inner{f.open + guard + 2 * fine_per_us, f.close - 2 * fine_per_us};
            if (p.name == "saturate") inner.close -= 300 * 4 * 16;
            if (inner.close <= inner.open) throw GeneratorError("frame too short for pattern " + p.name);
            int64_t t = random.integer(inner.open, inner.close);
            if (p.name == "saturate") {
                int64_t span = 300 * 4 * 16 + 32;
                int tries = 0;
                while ((t >> epoch_shift) != ((t + span) >> epoch_shift)) {
                    if (++tries > 100) throw GeneratorError("no room for a saturating track inside one epoch");
                    t = random.integer(inner.open, inner.close);
                }
            }
            if (p.name == "corner-diagonal") {
                corner_diagonal(n, t, f, random, maker);
            } else if (p.name == "six-merge") {
                six_merge(t, options.window, f, random, maker);
            } else if (p.name == "saturate") {
                saturating_track(t, options.window, f, random, maker);
            } else if (p.name == "epoch-straddle") {
                int64_t boundary = no_slot;
                for (const Window& g : frames) {
                    int64_t first = ((g.open + guard + 2 * fine_per_us) >> epoch_shift) + 1;
                    if ((first << epoch_shift) < g.close - 2 * fine_per_us) {
                        boundary = first << epoch_shift;
                        epoch_straddle(n, boundary, g, random, maker);
                        break;
                    }
                }
                if (boundary == no_slot)
                    throw GeneratorError("no epoch boundary inside a frame; move --start or lengthen --duration-us");
            } else if (p.name == "seam" || p.name == "corner") {
                double px, py;
                if (p.name == "seam") seam_point(random, px, py);
                else corner_point(random, px, py);
                maker.photon(px, py, t, Window{f.open + guard, f.close});
                report.photons++;
            } else {
                throw GeneratorError("unknown pattern " + p.name);
            }
        }
    }

    // ------------------------------------------------------------ hits per chip
    std::array<std::vector<Hit>, chips> chip_hits;
    for (const Hit& h : hits) chip_hits[chip_pixel(h.x, h.y).chip].push_back(h);

    for (int chip = 0; chip < chips; ++chip) {
        std::array<Lane, 2> lanes{Lane(random.integer(0, comma_period - 1)), Lane(random.integer(0, comma_period - 1))};
        auto emit = [&](int lane, int64_t send, uint64_t bits) {
            lanes[lane].take(send);
            lines.push_back(Line{send, 2, chip, lane, word_text(chip, lane, send, bits)});
            report.words++;
        };
        auto earliest = [&](int64_t s, int& lane) {
            int64_t e0 = lanes[0].earliest(s);
            int64_t e1 = lanes[1].earliest(s);
            lane = e1 < e0 ? 1 : 0;
            return std::min(e0, e1);
        };

        // time markers, ahead of every hit
        for (const Window& f : frames) {
            int64_t end = f.close + disorder_limit;
            int64_t m = f.open + random.integer(0, 599);
            for (; m <= end; m += marker_spacing) {
                if (chip_off(chip, m)) continue;
                int lane;
                int64_t s = earliest(m, lane);
                if (!chip_off(chip, s)) emit(lane, s, encode_marker(s - offset_at(offsets[chip], s)));
            }
        }
        for (const Outage& o : outages[chip]) {
            if (!o.power_cycle) continue;
            for (int64_t m = o.up + random.integer(0, 599); m < o.up + marker_spacing; m += marker_spacing) {
                int lane;
                int64_t s = earliest(m, lane);
                emit(lane, s, encode_marker(s - offset_at(offsets[chip], s)));
            }
        }

        // hits at exactly 20 us first, then the rest in order of their wanted send time
        std::vector<Hit>& list = chip_hits[chip];
        std::sort(list.begin(), list.end(), [](const Hit& a, const Hit& b) { return a.t < b.t; });
        std::vector<std::pair<int64_t, const Hit*>> pending;
        auto send_hit = [&](const Hit& h, int lane, int64_t send) {
            bool lost = false;
            for (const Outage& o : outages[chip])
                if (o.power_cycle && h.t < o.up && send >= o.down) lost = true;
            if (lost) {
                report.off++;
                return;
            }
            ChipPixel p = chip_pixel(h.x, h.y);
            int64_t chip_time = h.t - offset_at(offsets[chip], h.t);
            HitWord word{unsigned(p.column), unsigned(p.row), unsigned(chip_time >> coarse_shift) & 0x3FFF,
                         unsigned(chip_time) & 0xF, unsigned(h.tot)};
            emit(lane, send, encode_hit(word));
            report.hits++;
        };
        for (const Hit& h : list) {
            if (chip_off(chip, h.t)) {
                report.off++;
                continue;
            }
            int64_t deadline = h.t + disorder_limit;
            if (random.uniform() < options.exact_fraction) {
                int lane = lanes[0].free(deadline) ? 0 : lanes[1].free(deadline) ? 1 : -1;
                if (lane >= 0) {
                    send_hit(h, lane, deadline);
                    report.exact++;
                    continue;
                }
            }
            pending.emplace_back(h.t + random.integer(0, disorder_limit), &h);
        }
        std::stable_sort(pending.begin(), pending.end(),
                         [](const auto& a, const auto& b) { return a.first < b.first; });
        for (const auto& [wanted, h] : pending) {
            int64_t deadline = h->t + disorder_limit;
            int lane;
            int64_t s = earliest(wanted, lane);
            if (s > deadline) {
                int64_t l0 = lanes[0].latest(deadline, h->t);
                int64_t l1 = lanes[1].latest(deadline, h->t);
                lane = l1 > l0 ? 1 : 0;
                s = std::max(l0, l1);
                if (s == no_slot) {
                    report.unsent++;
                    continue;
                }
            }
            send_hit(*h, lane, s);
        }

        // Injected chip faults stay far from the late and ahead limits, because the sorter judges
        // both against its release point and not against the exact bound.
        auto fault_time = [&](int64_t margin) {
            const Window& f = frames[size_t(random.integer(0, int64_t(frames.size()) - 1))];
            if (f.close - 1 - margin < f.open + guard) throw GeneratorError("frame too short for late faults");
            return random.integer(f.open + guard, f.close - 1 - margin);
        };
        auto fault_pixel = [&](int64_t t, int64_t send) {
            int64_t chip_time = t - offset_at(offsets[chip], send);
            unsigned column = unsigned(random.integer(0, 255));
            unsigned row = unsigned(random.integer(0, 255));
            unsigned tot = unsigned(random.integer(1, 200));
            return encode_hit(HitWord{column, row, unsigned(chip_time >> coarse_shift) & 0x3FFF,
                                      unsigned(chip_time) & 0xF, tot});
        };
        auto share = [&](int total) { return total / chips + (chip < total % chips ? 1 : 0); };
        for (int n = 0; n < share(options.fault_invalid); ++n) {
            static const unsigned invalid[] = {0x0, 0x1, 0x2, 0x3, 0x4, 0x5, 0x7, 0x8, 0xA, 0xB, 0xD, 0xE, 0xF};
            int lane;
            int64_t s = earliest(fault_time(0), lane);
            uint64_t payload = uint64_t(random.integer(0, (int64_t(1) << 44) - 1));
            emit(lane, s, (uint64_t(invalid[random.integer(0, 12)]) << 44) | payload);
        }
        for (int n = 0; n < share(options.fault_late); ++n) {
            int64_t excess = random.integer(10 * fine_per_us, 20 * fine_per_us);
            int64_t t = fault_time(excess);
            int lane;
            int64_t s = earliest(t + disorder_limit + excess, lane);
            emit(lane, s, fault_pixel(t, s));
        }
        for (int n = 0; n < share(options.fault_ahead); ++n) {
            int lane;
            int64_t s = earliest(fault_time(0), lane);
            int64_t ahead = s + random.integer(40000, 120000);
            emit(lane, s, fault_pixel(ahead, s));
        }
    }

    // ------------------------------------------------------------ write
    std::stable_sort(lines.begin(), lines.end());
    out << header << '\n';
    out << "# photons " << report.photons << ", hits sent " << report.hits << " (" << report.exact
        << " at exactly 20 us), not sendable in time " << report.unsent << ", lost while the chip was off "
        << report.off << ", words " << report.words << '\n';
    out << "window " << options.window << '\n';
    for (const Line& l : lines) out << l.text << '\n';
    return report;
}

}  // namespace ccu
