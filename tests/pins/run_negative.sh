#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
checker=${CHECK_PINS:-$root/tools/check_pins.py}
lpf=$root/constraints/embothrium.lpf
plan=$root/tools/pin_plan.json
doc=$root/doc/pinout.rst
cases=$root/tests/cases/pins
output=$(mktemp)
trap 'rm -f "$output"' EXIT

passed=0
failed=0

pass() {
    echo "ok    $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL  $1"
    sed 's/^/      /' "$output"
    failed=$((failed + 1))
}

# every broken copy and the message that must reject it
expected=(
    "wrong_bank.lpf|sdram0_dq[5] on AC30 is in bank 3, the plan puts it in bank 0"
    "rxc_not_pclk.lpf|rgmii0_rx_clock on P7 is not on a PCLKT pin"
    "duplicate_ball.lpf|ball AH28 is used by both led[6] and led[7]"
    "bank8.lpf|led[7] on AG1 lands in bank 8"
    "missing_port.lpf|sdram2_address[4] has no LOCATE"
    "double_placed.lpf|heartbeat is placed 2 times"
    "io_type_mix.lpf|mdio_clock is LVCMOS33 but sits in bank 7 at 2.5 V"
    "refclk_off_pll.lpf|clock_reference on AE32 must be on LRC_GPLL0T_IN"
    "not_in_package.lpf|AM1 is not a ball of CABGA756"
    "drive_on_lvcmos25.lpf|rgmii1_tx_data[0] sets DRIVE on LVCMOS25"
    "missing_frequency.lpf|clock_sdram has no FREQUENCY NET constraint"
    "unknown_statement.lpf|unknown statement 'IOBUFF'"
)

# real pin file and the port table of its document
if python3 "$checker" --plan "$plan" --lpf "$lpf" --doc "$doc" >"$output" 2>&1 \
        && grep -q "^pin check: .* 0 errors$" "$output"; then
    pass "constraints/embothrium.lpf and doc/pinout.rst accepted"
else
    fail "constraints/embothrium.lpf or doc/pinout.rst rejected"
fi

# every table of the pin and bank plan against the pin file
if python3 "$root/tools/check_pinout_doc.py" --doc "$doc" --lpf "$lpf" --plan "$plan" >"$output" 2>&1; then
    pass "doc/pinout.rst tables match constraints/embothrium.lpf"
else
    fail "doc/pinout.rst tables differ from constraints/embothrium.lpf"
fi

# broken copies, each rejected with exit 1 and its own message
listed=()
for entry in "${expected[@]}"; do
    name=${entry%%|*}
    message=${entry#*|}
    listed+=("$name")
    file=$cases/$name
    if [ ! -f "$file" ]; then
        echo "missing case file" >"$output"
        fail "$name"
        continue
    fi
    if cmp -s "$file" "$lpf"; then
        echo "case is identical to the real pin file" >"$output"
        fail "$name"
        continue
    fi
    python3 "$checker" --plan "$plan" --lpf "$file" >"$output" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -qF -- "$message" "$output"; then
        pass "$name rejected"
    else
        echo "exit status $status, expected 1 with: $message" >>"$output"
        fail "$name"
    fi
done

# a case file without an expected message is a mistake
for file in "$cases"/*.lpf; do
    [ -e "$file" ] || continue
    name=$(basename "$file")
    case " ${listed[*]} " in
        *" $name "*) ;;
        *) echo "no expected message for this case" >"$output"; fail "$name" ;;
    esac
done

# the database must be there
python3 "$checker" --plan "$plan" --lpf "$lpf" --iodb "$cases/no_such_iodb.json" >"$output" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "iodb\|I/O database" "$output"; then
    pass "missing iodb.json refused (exit $status)"
else
    fail "missing iodb.json not refused (exit $status)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
