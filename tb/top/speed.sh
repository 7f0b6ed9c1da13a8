#!/bin/bash
# usage: tb/top/speed.sh [CASE], with the build that tb/top/run.sh made
# The speed is taken between the first and last progress lines with traffic.
set -u
cd "$(dirname "$0")/../.."
out=${TOPTB_OUT:-build/toptb}
case_file=${1:-tb/top/full_rate.case}
name=speed-$(basename "$case_file" .case)
dir=$out/$name
mkdir -p "$dir"

if [ ! -x $out/obj/toptb ]; then
    echo "FAIL no testbench build in $out/obj, run tb/top/run.sh first"
    exit 1
fi
python3 tools/make_stimulus.py "$case_file" -o "$dir/stimulus" || exit 1

stdbuf -oL $out/obj/toptb +stimulus="$dir/stimulus" +out="$dir" +progress_us=20 +stop_after_traffic +verilator+error+limit+100000 2>&1 |
python3 -c '
import sys, time
start = time.monotonic()
points = []
for line in sys.stdin:
    sys.stdout.write(line)
    words = line.split()
    if len(words) == 5 and words[0] == "progress" and words[4] == "1":
        points.append((time.monotonic(), float(words[1])))
if len(points) < 2:
    print("speed: too few progress lines with traffic")
    sys.exit(1)
(wall0, sim0), (wall1, sim1) = points[0], points[-1]
print("speed: %.0f us simulated in %.1f s of traffic, %.1f us/s; whole run %.0f s" %
      (sim1 - sim0, wall1 - wall0, (sim1 - sim0) / (wall1 - wall0), time.monotonic() - start))
' | tee "$dir/speed.log" | grep -E '^(speed|toptb|FAIL)'
