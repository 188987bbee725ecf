// ============================================================================
// result_compare.hpp  --  result file reader and frame-wise comparison
// ============================================================================
#pragma once

#include "ccu_format.hpp"
#include "stimulus.hpp"

#include <istream>
#include <map>
#include <ostream>
#include <vector>

namespace ccu {

struct ResultEntry {
    bool marker;
    u128 bits;
    int  line;
};

struct ResultFile {
    std::string                 name;
    std::vector<ResultEntry>    entries;
    std::map<int, ChipCounts>   counts;
};

ResultFile read_result(std::istream& in, const std::string& name);

struct CompareOptions {
    unsigned mask_flags    = 0;
    unsigned skip_reasons  = 0;
    bool     subset        = false;
    bool     ignore_counts = false;
    int64_t  marker_tolerance = 0;
};

struct CompareSummary {
    size_t differences = 0;
    size_t frames      = 0;
    size_t records     = 0;
    size_t markers     = 0;
};

CompareSummary compare_results(const ResultFile& a, const ResultFile& b, const CompareOptions& options,
                               std::ostream& out);

std::string describe_record(u128 bits, int64_t full_time);

}  // namespace ccu
