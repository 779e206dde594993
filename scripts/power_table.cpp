// Power workload simulation main

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vpower_table_tb.h"

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_table_tb> top{new Vpower_table_tb{context.get()}};
    VerilatedVcdC trace;
    top->trace(&trace, 99);

    // Name the activity file
    const char* match = context->commandArgsPlusMatch("power_vcd=");
    std::string path = "power.vcd";
    if (match[0]) path = std::string(match).substr(std::strlen("+power_vcd="));

    // Trace only while the wrapper's window is open, once
    bool open = false;
    bool done = false;
    uint64_t start = 0;
    uint64_t end = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (top->window && !open && !done) {
            trace.open(path.c_str());
            open = true;
            start = context->time();
            std::printf("POWER TRACE opened at %llu ps\n", static_cast<unsigned long long>(start));
        }
        if (open) trace.dump(context->time());
        if (!top->window && open) {
            trace.close();
            open = false;
            done = true;
            end = context->time();
            std::printf("POWER TRACE closed at %llu ps\n", static_cast<unsigned long long>(end));
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    // Close a window that the end of the run cut
    if (open) {
        trace.close();
        end = context->time();
    }
    top->final();
    std::printf("POWER WINDOW %llu %llu\n", static_cast<unsigned long long>(start),
                static_cast<unsigned long long>(end));
    return 0;
}
