// ============================================================================
// stimulus_generator.hpp  --  photons, chip words and lanes for a stimulus
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <ostream>
#include <stdexcept>
#include <string>
#include <vector>

namespace ccu {

struct GeneratorError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct PatternRequest {
    std::string name;
    int         count;
};

struct LinkEventRequest {
    int    chip;
    double from_us;
    double to_us;
    bool   power_cycle;
};

struct GeneratorOptions {
    uint64_t                      seed             = 1;
    int                           frames           = 1;
    double                        duration_us      = 20.0;
    double                        gap_us           = 30.0;
    int64_t                       start            = 1024;
    double                        rate_mhits       = 8.0;
    std::array<double, 8>         chip_extra_mhits {};
    double                        noise_mhits      = 0.0;
    double                        seam_fraction    = 0.0;
    double                        corner_fraction  = 0.0;
    double                        exact_fraction   = 0.02;
    double                        cloud_sigma      = 0.36;
    int                           window           = 4;
    int64_t                       path_delay_max   = 320;
    std::vector<PatternRequest>   patterns;
    std::vector<LinkEventRequest> link_events;
    int                           fault_invalid    = 0;
    int                           fault_late       = 0;
    int                           fault_ahead      = 0;
};

struct GeneratorReport {
    uint64_t photons = 0;
    uint64_t hits    = 0;
    uint64_t exact   = 0;
    uint64_t unsent  = 0;
    uint64_t off     = 0;
    uint64_t words   = 0;
};

GeneratorReport generate_stimulus(const GeneratorOptions& options, const std::string& header, std::ostream& out);

}  // namespace ccu
