// Workload run with a SAIF of the gate netlist

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // Read the file, the end of the record and whether to stop there
    const std::string saif_path = plusarg(*context, "power_saif");
    const std::string until_text = plusarg(*context, "power_until_ps");
    const bool stop = !std::string{context->commandArgsPlusMatch("power_stop")}.empty();
    if (saif_path.empty() || until_text.empty()) {
        std::printf("power_bench: give +power_saif=FILE and +power_until_ps=TIME\n");
        return 2;
    }
    const uint64_t until = std::strtoull(until_text.c_str(), nullptr, 10);

    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    // Record from time 0
    VerilatedSaifC saif;
    top->trace(&saif, 99);
    saif.open(saif_path.c_str());

    // Close the record after the last time slot at or before the end
    // The bench carries on to its own verdict unless told to stop.
    bool recording = true;
    while (!context->gotFinish()) {
        top->eval();
        if (recording) saif.dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (recording && next > until) {
            if (until > context->time()) saif.dump(until);
            saif.close();
            recording = false;
            std::printf("power_bench: activity recorded from 0 to %" PRIu64 " ps\n", until);
            std::fflush(stdout);
            if (stop) return 0;
        }
        context->time(next);
    }
    top->final();

    if (recording) {
        saif.close();
        std::printf("power_bench: the run ended at %" PRIu64 " ps, before %" PRIu64 " ps\n", context->time(), until);
        return 1;
    }
    return 0;
}
