#include "Vprstx_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

// a trace opened in mid-run counts the first value of every high signal as a toggle, so each window gets a
// second trace of zero length, opened at the same time, whose counts are exactly those. Only one trace is
// open at a time, because two traces open together on one model did not count the same changes.
struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
    std::unique_ptr<VerilatedSaifC> opening;
    std::unique_ptr<VerilatedSaifC> span;
    bool started;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vprstx_tb>(context.get());

    // +window=FOLDER/NAME@START_NS@END_NS
    double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::vector<Window> windows;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        if (argument.rfind("+window=", 0) != 0) continue;
        size_t first = argument.find('@');
        size_t second = argument.rfind('@');
        if (first == std::string::npos || first == second) {
            std::fprintf(stderr, "ERROR window %s needs a start and an end\n", argument.c_str());
            return 1;
        }
        Window window;
        window.name = argument.substr(8, first - 8);
        window.start = std::llround(std::atof(argument.c_str() + first + 1) * units_per_ns);
        window.end = std::llround(std::atof(argument.c_str() + second + 1) * units_per_ns);
        window.opening = std::make_unique<VerilatedSaifC>();
        window.span = std::make_unique<VerilatedSaifC>();
        window.started = false;
        bench->trace(window.opening.get(), 99);
        bench->trace(window.span.get(), 99);
        windows.push_back(std::move(window));
    }

    while (!context->gotFinish()) {
        bench->eval();
        uint64_t time = context->time();
        for (auto& window : windows) {
            if (!window.started && time >= window.start) {
                window.opening->open((window.name + "_start.saif").c_str());
                window.opening->dump(time);
                window.opening->close();
                window.span->open((window.name + "_end.saif").c_str());
                window.started = true;
            }
            if (!window.span->isOpen()) continue;
            window.span->dump(time);
            if (time >= window.end) {
                window.span->close();
                std::printf("WINDOW %s %llu\n", window.name.c_str(), static_cast<unsigned long long>(time));
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    int missed = 0;
    for (auto& window : windows) {
        if (!window.started || window.span->isOpen()) {
            std::fprintf(stderr, "ERROR the run ended inside window %s\n", window.name.c_str());
            missed++;
        }
    }
    return missed ? 1 : 0;
}
