// ============================================================================
// ccu_gen.cpp  --  stimulus generator command
// ============================================================================
#include "stimulus_generator.hpp"

#include <cstdlib>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>

namespace {

const char* usage =
    "usage: ccu_gen [options] [-o OUT.stim]\n"
    "  --seed N                  random seed (default: drawn and written to the header)\n"
    "  --frames N                shutter frames (1)\n"
    "  --duration-us US          open time of each frame (20)\n"
    "  --gap-us US               closed time between frames, at least 23 (30)\n"
    "  --start FINE              module time of the first opening in fine bins (1024)\n"
    "  --rate MHITS              module hit rate, spread over the module (8)\n"
    "  --chip-rate CHIP:MHITS    extra hit rate on one chip\n"
    "  --noise MHITS             single noise hits over the module (0)\n"
    "  --seam-fraction F         share of photons centred on a seam (0)\n"
    "  --corner-fraction F       share of photons centred on a four-chip corner (0)\n"
    "  --exact-fraction F        share of hits sent exactly 20 us after arrival (0.02)\n"
    "  --window W                join window in coarse ticks (4)\n"
    "  --path-delay FINE         largest shutter path delay per chip (320)\n"
    "  --pattern NAME[:N]        corner-diagonal, six-merge, epoch-straddle, saturate, seam, corner\n"
    "  --link-down CHIP:FROM:TO  link lost from FROM to TO us after the first opening\n"
    "  --power-cycle CHIP:FROM:TO  chip off from FROM to TO us, counter restarts\n"
    "  --fault-invalid N         words of an invalid type\n"
    "  --fault-late N            hits sent later than 20 us after arrival\n"
    "  --fault-ahead N           hits whose time lies after their send time\n";

[[noreturn]] void usage_error(const std::string& what)
{
    std::cerr << "ccu_gen: " << what << '\n' << usage;
    std::exit(2);
}

double number(const std::string& text)
{
    char* end;
    double value = std::strtod(text.c_str(), &end);
    if (text.empty() || *end) usage_error("not a number: " + text);
    return value;
}

int64_t integer(const std::string& text)
{
    char* end;
    long long value = std::strtoll(text.c_str(), &end, 10);
    if (text.empty() || *end) usage_error("not an integer: " + text);
    return value;
}

std::vector<std::string> split(const std::string& text, char separator)
{
    std::vector<std::string> parts;
    std::stringstream in(text);
    for (std::string part; std::getline(in, part, separator);) parts.push_back(part);
    return parts;
}

}  // namespace

int main(int argc, char** argv)
{
    ccu::GeneratorOptions options;
    std::string output;
    bool seed_given = false;

    std::vector<std::string> args(argv + 1, argv + argc);
    for (size_t i = 0; i < args.size(); ++i) {
        const std::string& a = args[i];
        if (a == "-h" || a == "--help") {
            std::cout << usage;
            return 0;
        }
        if (i + 1 >= args.size()) usage_error("option " + a + " needs a value");
        const std::string& v = args[++i];

        if (a == "-o") output = v;
        else if (a == "--seed") {
            options.seed = uint64_t(integer(v));
            seed_given = true;
        } else if (a == "--frames") options.frames = int(integer(v));
        else if (a == "--duration-us") options.duration_us = number(v);
        else if (a == "--gap-us") options.gap_us = number(v);
        else if (a == "--start") options.start = integer(v);
        else if (a == "--rate") options.rate_mhits = number(v);
        else if (a == "--noise") options.noise_mhits = number(v);
        else if (a == "--seam-fraction") options.seam_fraction = number(v);
        else if (a == "--corner-fraction") options.corner_fraction = number(v);
        else if (a == "--exact-fraction") options.exact_fraction = number(v);
        else if (a == "--window") options.window = int(integer(v));
        else if (a == "--path-delay") options.path_delay_max = integer(v);
        else if (a == "--fault-invalid") options.fault_invalid = int(integer(v));
        else if (a == "--fault-late") options.fault_late = int(integer(v));
        else if (a == "--fault-ahead") options.fault_ahead = int(integer(v));
        else if (a == "--chip-rate") {
            auto parts = split(v, ':');
            if (parts.size() != 2) usage_error("--chip-rate takes CHIP:MHITS");
            int64_t chip = integer(parts[0]);
            if (chip < 0 || chip > 7) usage_error("chip must be 0..7");
            options.chip_extra_mhits[size_t(chip)] = number(parts[1]);
        } else if (a == "--pattern") {
            auto parts = split(v, ':');
            if (parts.empty() || parts.size() > 2) usage_error("--pattern takes NAME[:COUNT]");
            options.patterns.push_back({parts[0], parts.size() == 2 ? int(integer(parts[1])) : 1});
        } else if (a == "--link-down" || a == "--power-cycle") {
            auto parts = split(v, ':');
            if (parts.size() != 3) usage_error(a + " takes CHIP:FROM_US:TO_US");
            options.link_events.push_back(
                {int(integer(parts[0])), number(parts[1]), number(parts[2]), a == "--power-cycle"});
        } else {
            usage_error("unknown option " + a);
        }
    }
    if (options.start < 0) usage_error("--start must not be negative");
    if (options.path_delay_max < 0) usage_error("--path-delay must not be negative");
    if (!seed_given) options.seed = std::random_device{}() & 0x7FFFFFFF;

    std::ostringstream header;
    header << "# generated by ccu_gen, seed " << options.seed << ":";
    header << " ccu_gen";
    for (const std::string& a : args) header << ' ' << a;
    if (!seed_given) header << " --seed " << options.seed;

    try {
        std::ostringstream text;
        ccu::GeneratorReport report = ccu::generate_stimulus(options, header.str(), text);
        if (output.empty()) {
            std::cout << text.str();
        } else {
            std::ofstream out(output);
            out << text.str();
            if (!out) {
                std::cerr << "ccu_gen: cannot write " << output << '\n';
                return 2;
            }
            std::cerr << "ccu_gen: " << output << ": " << report.hits << " hits, " << report.words << " words, "
                      << report.unsent << " not sendable in time\n";
        }
    } catch (const ccu::GeneratorError& e) {
        std::cerr << "ccu_gen: " << e.what() << '\n';
        return 2;
    }
    return 0;
}
