// ============================================================================
// ccu_format.cpp  --  hex text and counter lines
// ============================================================================
#include "ccu_format.hpp"

#include <sstream>

namespace ccu {

std::string hex96(u128 bits)
{
    static const char digits[] = "0123456789abcdef";
    std::string text(24, '0');
    for (int i = 23; i >= 0; --i) {
        text[i] = digits[unsigned(bits) & 0xF];
        bits >>= 4;
    }
    return text;
}

bool parse_hex(const std::string& text, int digits, u128& value)
{
    if (int(text.size()) != digits) return false;
    value = 0;
    for (char c : text) {
        int nibble;
        if (c >= '0' && c <= '9') nibble = c - '0';
        else if (c >= 'a' && c <= 'f') nibble = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') nibble = c - 'A' + 10;
        else return false;
        value = (value << 4) | u128(nibble);
    }
    return true;
}

bool ChipCounts::operator==(const ChipCounts& o) const
{
    return received == o.received && clustered == o.clustered && link_error == o.link_error &&
           link_lost == o.link_lost && late == o.late && out_of_range == o.out_of_range &&
           overload == o.overload && buffer_full == o.buffer_full && reset == o.reset;
}

std::string format_counts(int chip, const ChipCounts& c)
{
    std::ostringstream line;
    line << "count " << chip << " received " << c.received << " clustered " << c.clustered
         << " link_error " << c.link_error << " link_lost " << c.link_lost << " late " << c.late
         << " out_of_range " << c.out_of_range << " overload " << c.overload << " buffer_full "
         << c.buffer_full << " reset " << c.reset;
    return line.str();
}

}  // namespace ccu
