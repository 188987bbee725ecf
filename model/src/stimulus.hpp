// ============================================================================
// stimulus.hpp  --  stimulus file reader
// ============================================================================
#pragma once

#include <cstdint>
#include <istream>
#include <stdexcept>
#include <string>
#include <vector>

namespace ccu {

struct InputError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct LinkWord {
    int      chip;
    int      lane;
    int64_t  send;
    uint64_t bits;
    int64_t  offset;
    int      line;
};

struct Frame {
    int64_t open;
    int64_t close;
};

// A chip link is lost over [down, up); up is the end of time when no up line follows.
struct Outage {
    int     chip;
    int64_t down;
    int64_t up;
};

struct Stimulus {
    int                   window = 4;
    std::vector<LinkWord> words;
    std::vector<Frame>    frames;
    std::vector<Outage>   outages;
    std::string           header;
};

Stimulus read_stimulus(std::istream& in, const std::string& name);

}  // namespace ccu
