// ----------------------------------------------------------------------------
// random_stop.cpp  $stop and $fatal of the random start build
// ----------------------------------------------------------------------------

#include "verilated.h"

#include <cstring>

// The RTL compares its register copies with their originals from the first
// clock edge, and from a random start they differ before any reset. Such a
// failure is logged and the run goes on, so that the checks at the pins
// still run, and start_check.py counts the lines. A $stop or $fatal outside
// rtl/ ends the run as usual.
void vl_stop(const char* filename, int linenum, const char* hier) {
    (void)hier;
    if (Verilated::threadContextp()->gotFinish())
        return;
    if (filename && std::strncmp(filename, "rtl/", 4) == 0) {
        VL_PRINTF("%%Error: %s:%d: RTL check failed, run continued\n", filename, linenum);
        return;
    }
    Verilated::threadContextp()->gotError(true);
    Verilated::threadContextp()->gotFinish(true);
    VL_PRINTF("%%Error: %s:%d: Verilog $stop\n", filename ? filename : "", linenum);
    Verilated::runFlushCallbacks();
}
