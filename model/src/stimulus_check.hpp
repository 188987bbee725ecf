// ============================================================================
// stimulus_check.hpp  --  chip and lane rules of a stimulus
// ============================================================================
#pragma once

#include "stimulus.hpp"

#include <string>
#include <vector>

namespace ccu {

constexpr int64_t word_spacing    = 80;
constexpr int64_t comma_gap       = 94;
constexpr int     comma_interval  = 256;
constexpr int64_t marker_interval = 1280;

std::vector<std::string> check_stimulus(const Stimulus& stim);

}  // namespace ccu
