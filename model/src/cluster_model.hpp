// ============================================================================
// cluster_model.hpp  --  bit-exact clustering of a stimulus
// ============================================================================
#pragma once

#include "ccu_format.hpp"
#include "stimulus.hpp"

#include <array>
#include <ostream>
#include <vector>

namespace ccu {

// ---------------------------------------------------------------- word outcome
enum class Fate { ignored, accepted, link_error, link_lost, late, out_of_range };

struct Classified {
    Fate    fate;
    int64_t module_time;
    int     frame;
};

int64_t extend_time(int64_t chip_time, int64_t send, int64_t offset);
Classified classify_word(const Stimulus& stim, const LinkWord& word);

// ---------------------------------------------------------------- results
struct OutputItem {
    bool    marker;
    u128    bits;
    int64_t key;     // full time in 1/16 fine bins, the canonical sort key
};

struct FrameResult {
    Frame                   frame;
    std::vector<OutputItem> items;
};

struct ModelResult {
    std::vector<FrameResult>       frames;
    std::array<ChipCounts, chips>  counts{};
    uint64_t                       clusters = 0;
};

// proof applies the sorters' proof rule. Without it, for a stimulus that
// drives the engines directly, a loss flags the clusters that end at most
// lost_reach before it.
ModelResult run_model(const Stimulus& stim, bool proof = true);
void write_result(std::ostream& out, const ModelResult& result, const std::string& header);

}  // namespace ccu
