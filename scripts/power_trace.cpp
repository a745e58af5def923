// ============================================================================
// power_trace.cpp : testbench main with a switching activity window
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtcu_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg(VerilatedContext* context, const char* name, double fallback) {
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.empty()) return fallback;
    return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vtcu_tb> top{new Vtcu_tb{context.get(), ""}};

    // Window in simulation ticks of 1 ps
    const std::string file_match = context->commandArgsPlusMatch("trace_file=");
    const std::string file = file_match.empty() ? "" : file_match.substr(std::string("+trace_file=").size());
    const uint64_t from = static_cast<uint64_t>(plusarg(context.get(), "trace_from_ns=", 0) * 1000.0);
    const uint64_t to = static_cast<uint64_t>(plusarg(context.get(), "trace_to_ns=", 0) * 1000.0);

    VerilatedSaifC saif;
    if (!file.empty()) top->trace(&saif, 99);
    bool tracing = false;
    bool traced = false;
    uint64_t opened = 0;
    uint64_t closed = 0;

    while (!context->gotFinish()) {
        top->eval();
        if (tracing) saif.dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();

        // The writer counts toggles from the opening, and times from zero.
        if (!file.empty() && !traced && !tracing && next >= from) {
            saif.open(file.c_str());
            tracing = true;
            opened = next;
        }
        if (tracing && next > to) {
            closed = context->time();
            saif.close();
            tracing = false;
            traced = true;
        }
        context->time(next);
    }
    if (tracing) {
        closed = context->time();
        saif.close();
        traced = true;
    }
    top->final();
    if (traced) std::printf("TRACE window_ps %llu %llu\n", (unsigned long long)opened, (unsigned long long)closed);
    context->statsPrintSummary();
    return 0;
}
