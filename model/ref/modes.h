#pragma once

#include <string>
#include <vector>

int run_cases(const std::vector<std::string> &arguments);
int run_frame(const std::vector<std::string> &arguments);
int run_trace(const std::vector<std::string> &arguments);
int run_set(const std::vector<std::string> &arguments);
int run_collide(const std::vector<std::string> &arguments);
int run_selftest();
