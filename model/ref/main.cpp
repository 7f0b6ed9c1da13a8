#include <cstdio>
#include <string>
#include <vector>

#include "modes.h"

int main(int argc, char **argv)
{
    std::vector<std::string> arguments(argv + 1, argv + argc);
    if (arguments.empty()) {
        std::fprintf(stderr, "usage: refmodel case|frame|trace|set|collide|selftest ...\n");
        return 2;
    }

    std::string mode = arguments[0];
    arguments.erase(arguments.begin());
    if (mode == "case")
        return run_cases(arguments);
    if (mode == "frame")
        return run_frame(arguments);
    if (mode == "trace")
        return run_trace(arguments);
    if (mode == "set")
        return run_set(arguments);
    if (mode == "collide")
        return run_collide(arguments);
    if (mode == "selftest")
        return run_selftest();
    std::fprintf(stderr, "refmodel: unknown mode '%s'\n", mode.c_str());
    return 2;
}
