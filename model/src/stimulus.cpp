// ============================================================================
// stimulus.cpp  --  stimulus file reader
// ============================================================================
#include "stimulus.hpp"

#include "ccu_format.hpp"

#include <array>
#include <limits>
#include <sstream>

namespace ccu {

namespace {

[[noreturn]] void fail(const std::string& name, int line, const std::string& what)
{
    throw InputError(name + ":" + std::to_string(line) + ": " + what);
}

bool parse_integer(const std::string& text, bool allow_sign, int64_t& value)
{
    if (text.empty()) return false;
    size_t start = 0;
    bool negative = false;
    if (allow_sign && (text[0] == '-' || text[0] == '+')) {
        negative = text[0] == '-';
        start = 1;
    }
    if (start == text.size() || text.size() - start > 18) return false;
    int64_t magnitude = 0;
    for (size_t i = start; i < text.size(); ++i) {
        if (text[i] < '0' || text[i] > '9') return false;
        magnitude = magnitude * 10 + (text[i] - '0');
    }
    value = negative ? -magnitude : magnitude;
    return true;
}

}  // namespace

Stimulus read_stimulus(std::istream& in, const std::string& name)
{
    Stimulus stim;
    std::array<int64_t, chips> offset{};
    std::array<int64_t, chips> down_since;
    down_since.fill(-1);
    bool window_seen = false;
    bool shutter_open = false;
    int64_t last_shutter = -1;

    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        if (line == 1 && !text.empty() && text[0] == '#') stim.header = text;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        std::istringstream fields(text);
        std::vector<std::string> tok;
        for (std::string f; fields >> f;) tok.push_back(f);
        if (tok.empty()) continue;

        auto number = [&](size_t i, bool sign = false) {
            int64_t v;
            if (i >= tok.size() || !parse_integer(tok[i], sign, v))
                fail(name, line, "expected a decimal number in field " + std::to_string(i + 1));
            return v;
        };
        auto chip_field = [&](size_t i) {
            int64_t c = number(i);
            if (c < 0 || c >= chips) fail(name, line, "chip must be 0..7");
            return int(c);
        };
        auto time_field = [&](size_t i) {
            int64_t t = number(i);
            if (t >= module_time_end) fail(name, line, "module time beyond 48 bits");
            return t;
        };
        auto expect_fields = [&](size_t n) {
            if (tok.size() != n) fail(name, line, "'" + tok[0] + "' takes " + std::to_string(n - 1) + " fields");
        };

        // configuration
        if (tok[0] == "window") {
            expect_fields(2);
            if (window_seen || !stim.words.empty()) fail(name, line, "window must be set once, before the first word");
            int64_t w = number(1);
            if (w < 1 || w > 15) fail(name, line, "window must be 1..15 coarse ticks");
            stim.window = int(w);
            window_seen = true;
        } else if (tok[0] == "offset") {
            expect_fields(3);
            int chip = chip_field(1);
            int64_t value = number(2, true);
            if (value <= -module_time_end || value >= module_time_end) fail(name, line, "offset beyond 48 bits");
            offset[chip] = value;

        // shutter
        } else if (tok[0] == "shutter") {
            expect_fields(3);
            int64_t t = time_field(2);
            if (t <= last_shutter) fail(name, line, "shutter edges must be strictly increasing");
            if (tok[1] == "open") {
                if (shutter_open) fail(name, line, "shutter opened twice");
                stim.frames.push_back(Frame{t, -1});
                shutter_open = true;
            } else if (tok[1] == "close") {
                if (!shutter_open) fail(name, line, "shutter closed while closed");
                stim.frames.back().close = t;
                shutter_open = false;
            } else {
                fail(name, line, "shutter takes open or close");
            }
            last_shutter = t;

        // link state
        } else if (tok[0] == "down" || tok[0] == "up") {
            expect_fields(3);
            int chip = chip_field(1);
            int64_t t = time_field(2);
            if (tok[0] == "down") {
                if (down_since[chip] >= 0) fail(name, line, "chip is already down");
                down_since[chip] = t;
            } else {
                if (down_since[chip] < 0) fail(name, line, "up without down");
                if (t < down_since[chip]) fail(name, line, "up before down");
                stim.outages.push_back(Outage{chip, down_since[chip], t});
                down_since[chip] = -1;
            }

        // words
        } else if (tok[0] == "word") {
            expect_fields(5);
            int chip = chip_field(1);
            int64_t lane = number(2);
            if (lane < 0 || lane > 1) fail(name, line, "lane must be 0 or 1");
            int64_t send = time_field(3);
            u128 bits;
            if (!parse_hex(tok[4], 12, bits)) fail(name, line, "word needs exactly 12 hex digits");
            stim.words.push_back(LinkWord{chip, int(lane), send, uint64_t(bits), offset[chip], line});
        } else {
            fail(name, line, "unknown item '" + tok[0] + "'");
        }
    }

    if (in.bad()) throw InputError(name + ": read error");
    if (shutter_open) throw InputError(name + ": the last shutter frame is never closed");
    for (int chip = 0; chip < chips; ++chip)
        if (down_since[chip] >= 0)
            stim.outages.push_back(Outage{chip, down_since[chip], std::numeric_limits<int64_t>::max()});
    return stim;
}

}  // namespace ccu
