// ============================================================================
// ccu_model.cpp  --  reference model, stimulus check and result comparison
// ============================================================================
#include "cluster_model.hpp"
#include "result_compare.hpp"
#include "stimulus_check.hpp"

#include <chrono>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>

namespace {

const char* usage =
    "usage: ccu_model [-o OUT.rec] [--stats] [--no-proof] IN.stim\n"
    "       ccu_model --check IN.stim\n"
    "       ccu_model --compare A.rec B.rec [--mask-flags HEX] [--skip-reasons HEX]\n"
    "                 [--marker-tolerance FINE] [--subset] [--ignore-counts]\n";

[[noreturn]] void usage_error(const std::string& what)
{
    std::cerr << "ccu_model: " << what << '\n' << usage;
    std::exit(2);
}

std::ifstream open_input(const std::string& path)
{
    std::ifstream in(path);
    if (!in) {
        std::cerr << "ccu_model: cannot open " << path << '\n';
        std::exit(2);
    }
    return in;
}

unsigned parse_mask(const std::string& text)
{
    char* end;
    unsigned long value = std::strtoul(text.c_str(), &end, 16);
    if (text.empty() || *end || value > 0xFF) usage_error("mask must be one hex byte: " + text);
    return unsigned(value);
}

int64_t parse_count(const std::string& text)
{
    char* end;
    long long value = std::strtoll(text.c_str(), &end, 10);
    if (text.empty() || *end || value < 0) usage_error("expected a non-negative number: " + text);
    return value;
}

// ---------------------------------------------------------------- compare mode
int run_compare(const std::vector<std::string>& args)
{
    ccu::CompareOptions options;
    std::vector<std::string> files;
    for (size_t i = 0; i < args.size(); ++i) {
        if (args[i] == "--mask-flags" && i + 1 < args.size()) options.mask_flags = parse_mask(args[++i]);
        else if (args[i] == "--skip-reasons" && i + 1 < args.size()) options.skip_reasons = parse_mask(args[++i]);
        else if (args[i] == "--subset") options.subset = true;
        else if (args[i] == "--ignore-counts") options.ignore_counts = true;
        else if (args[i] == "--marker-tolerance" && i + 1 < args.size()) options.marker_tolerance = parse_count(args[++i]);
        else if (!args[i].empty() && args[i][0] == '-') usage_error("unknown option " + args[i]);
        else files.push_back(args[i]);
    }
    if (files.size() != 2) usage_error("--compare takes two result files");

    try {
        auto in_a = open_input(files[0]);
        auto in_b = open_input(files[1]);
        ccu::ResultFile a = ccu::read_result(in_a, files[0]);
        ccu::ResultFile b = ccu::read_result(in_b, files[1]);
        ccu::CompareSummary s = ccu::compare_results(a, b, options, std::cout);
        if (s.differences) {
            std::cout << s.differences << " differences\n";
            return 1;
        }
        std::cout << (options.subset ? "contained: " : "identical: ") << s.frames << " frames, " << s.records
                  << " records, " << s.markers << " markers\n";
        return 0;
    } catch (const ccu::InputError& e) {
        std::cerr << "ccu_model: " << e.what() << '\n';
        return 2;
    }
}

// ---------------------------------------------------------------- check mode
int run_check(const std::string& path)
{
    try {
        auto in = open_input(path);
        ccu::Stimulus stim = ccu::read_stimulus(in, path);
        std::vector<std::string> faults = ccu::check_stimulus(stim);
        size_t shown = 0;
        for (const std::string& f : faults) {
            if (++shown > 20) break;
            std::cout << path << ": " << f << '\n';
        }
        if (!faults.empty()) {
            std::cout << faults.size() << " rule violations\n";
            return 1;
        }
        std::cout << path << ": " << stim.words.size() << " words obey the chip and lane rules\n";
        return 0;
    } catch (const ccu::InputError& e) {
        std::cerr << "ccu_model: " << e.what() << '\n';
        return 2;
    }
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<std::string> args(argv + 1, argv + argc);
    if (!args.empty() && args[0] == "--compare") return run_compare({args.begin() + 1, args.end()});
    if (!args.empty() && args[0] == "--check") {
        if (args.size() != 2) usage_error("--check takes one stimulus file");
        return run_check(args[1]);
    }

    // model mode
    std::string input, output;
    bool stats = false;
    bool proof = true;
    for (size_t i = 0; i < args.size(); ++i) {
        if (args[i] == "-o" && i + 1 < args.size()) output = args[++i];
        else if (args[i] == "--stats") stats = true;
        else if (args[i] == "--no-proof") proof = false;
        else if (args[i] == "-h" || args[i] == "--help") {
            std::cout << usage;
            return 0;
        } else if (!args[i].empty() && args[i][0] == '-') usage_error("unknown option " + args[i]);
        else if (input.empty()) input = args[i];
        else usage_error("more than one stimulus file");
    }
    if (input.empty()) usage_error("no stimulus file");

    std::ostringstream command;
    command << "# generated by ccu_model:";
    for (int i = 0; i < argc; ++i) command << ' ' << (i == 0 ? "ccu_model" : argv[i]);

    try {
        auto start = std::chrono::steady_clock::now();
        auto in = open_input(input);
        ccu::Stimulus stim = ccu::read_stimulus(in, input);
        ccu::ModelResult result = ccu::run_model(stim, proof);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        if (output.empty()) {
            ccu::write_result(std::cout, result, command.str());
        } else {
            std::ofstream out(output);
            ccu::write_result(out, result, command.str());
            if (!out) {
                std::cerr << "ccu_model: cannot write " << output << '\n';
                return 2;
            }
        }
        if (stats) {
            uint64_t clustered = 0;
            for (const auto& c : result.counts) clustered += c.clustered;
            std::cerr << "ccu_model: " << stim.words.size() << " words, " << clustered << " hits clustered, "
                      << result.clusters << " clusters, " << seconds << " s\n";
        }
        return 0;
    } catch (const ccu::InputError& e) {
        std::cerr << "ccu_model: " << e.what() << '\n';
        return 2;
    }
}
