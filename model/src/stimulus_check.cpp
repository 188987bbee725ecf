// ============================================================================
// stimulus_check.cpp  --  chip and lane rules of a stimulus
// ============================================================================
#include "stimulus_check.hpp"

#include "ccu_format.hpp"
#include "cluster_model.hpp"

#include <algorithm>
#include <array>

namespace ccu {

std::vector<std::string> check_stimulus(const Stimulus& stim)
{
    std::vector<std::string> faults;
    auto fault = [&](const LinkWord* word, const std::string& what) {
        faults.push_back((word ? "line " + std::to_string(word->line) + ": " : std::string()) + what);
    };

    struct LaneState {
        int64_t last = -1;
        int     since_comma = 0;
    };
    std::array<std::array<LaneState, 2>, chips> lanes{};
    std::array<std::vector<int64_t>, chips> markers;
    int64_t last_send = -1;

    for (const LinkWord& w : stim.words) {
        // file order and lane spacing
        if (w.send < last_send) fault(&w, "send time earlier than the line before");
        last_send = std::max(last_send, w.send);
        LaneState& lane = lanes[w.chip][w.lane];
        if (lane.last >= 0 && w.send - lane.last < word_spacing)
            fault(&w, "words on one lane less than 80 fine bins apart");
        if (lane.last < 0 || w.send - lane.last >= comma_gap) lane.since_comma = 0;
        if (++lane.since_comma > comma_interval) fault(&w, "more than 256 words on a lane without room for a comma");
        lane.last = w.send;

        // word content
        unsigned type = word_type(w.bits);
        Classified c = classify_word(stim, w);
        if (type == word_marker) {
            uint64_t expected = encode_marker(w.send - w.offset);
            if (w.bits != expected) fault(&w, "time marker does not carry the chip time of its send time");
            if (c.fate != Fate::link_lost) markers[w.chip].push_back(w.send);
        } else if (type == word_calib) {
            continue;
        } else if (c.fate == Fate::link_error) {
            fault(&w, "invalid word type");
        } else if (c.fate == Fate::late) {
            fault(&w, "hit sent more than 20 us after its time of arrival");
        } else if (c.fate == Fate::out_of_range) {
            fault(&w, "hit ahead of its send time or outside every shutter frame");
        }
    }

    // time markers, checked from each shutter opening until the disorder bound after its close
    auto in_outage = [&](int chip, int64_t from, int64_t to) {
        for (const Outage& o : stim.outages)
            if (o.chip == chip && o.down <= to && o.up >= from) return true;
        return false;
    };
    for (int chip = 0; chip < chips; ++chip) {
        const auto& times = markers[chip];
        for (const Frame& f : stim.frames) {
            int64_t end = f.close + disorder_limit;
            int64_t previous = f.open;
            auto it = std::lower_bound(times.begin(), times.end(), f.open);
            for (;; ++it) {
                int64_t next = (it == times.end() || *it > end) ? end : *it;
                if (next - previous > marker_interval && !in_outage(chip, previous, next))
                    fault(nullptr, "chip " + std::to_string(chip) + ": no time marker between " +
                                       std::to_string(previous) + " and " + std::to_string(next));
                if (it == times.end() || *it > end) break;
                previous = next;
            }
        }
    }
    return faults;
}

}  // namespace ccu
