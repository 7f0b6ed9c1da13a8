#!/bin/bash
# plants each fault of the table in a copy of the tree and expects its suite to fail
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
table=tests/mutations/table.tsv
work=build/mutants
rm -rf "$work"
mkdir -p "$work"

[ -f "$table" ] || { echo "mutation table missing"; echo "0 passed, 1 failed"; exit 1; }

run_one() {
    local id=$1 file=$2 line=$3 operator=$4 suite=$5 original=$6 faulty=$7
    local copy=$work/$id
    mkdir -p "$copy"
    git ls-files -z | xargs -0 tar -cf - | tar -xf - -C "$copy"
    mkdir -p "$copy/build/logs"

    # the recorded line, or the one unique line with the same text if the file has moved on
    if ! python3 - "$copy/$file" "$line" "$original" "$faulty" <<'PYTHON'
import sys
path, number, original, faulty = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
hits = [i for i, text in enumerate(lines) if text.strip() == original]
if 0 < number <= len(lines) and lines[number - 1].strip() == original:
    index = number - 1
elif len(hits) == 1:
    index = hits[0]
else:
    sys.exit(1)
indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
lines[index] = indent + faulty
open(path, "w").write("\n".join(lines))
PYTHON
    then
        echo "mutant $id: LINE GONE ($file:$line)"
        return 2
    fi

    if (cd "$copy" && timeout 1200 make --no-print-directory "suite-$suite") >"$copy/result.log" 2>&1; then
        echo "mutant $id: SURVIVED ($file:$line $operator, suite $suite)"
        return 1
    fi

    # a suite that breaks without reporting a failed check has not caught the fault
    if ! grep -qE '[0-9]+ passed, [1-9][0-9]* failed' "$copy/result.log"; then
        echo "mutant $id: NOT JUDGED, suite $suite failed without a failed check"
        tail -n 3 "$copy/result.log"
        return 1
    fi
    echo "mutant $id: caught ($file:$line $operator, suite $suite)"
    grep -m 2 -E 'FAIL|error' "$copy/result.log" | sed 's/^/    /'
    return 0
}

passed=0
failed=0
pids=()
ids=()
while IFS=$'\t' read -r id file line operator suite original faulty; do
    [ "$id" = "id" ] && continue
    run_one "$id" "$file" "$line" "$operator" "$suite" "$original" "$faulty" >"$work/$id.out" 2>&1 &
    pids+=($!)
    ids+=("$id")
done < "$table"

# faults shown to be equivalent stay in the table and are listed here with
# their reason; such a fault must survive, and one that is caught means the
# listing is wrong
equivalent_file=tests/mutations/equivalent.tsv
equivalent=0
for index in "${!pids[@]}"; do
    id=${ids[$index]}
    reason=$(awk -F'\t' -v id="$id" '$1 == id { print $2 }' "$equivalent_file" 2>/dev/null)
    wait "${pids[$index]}"
    status=$?
    cat "$work/$id.out"
    if [ -n "$reason" ]; then
        if [ $status -eq 1 ] && grep -q "SURVIVED" "$work/$id.out"; then
            echo "mutant $id: equivalent, listed: $reason"
            equivalent=$((equivalent + 1))
        else
            echo "mutant $id: listed as equivalent but not a survivor"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

if [ $((passed + failed)) -lt 3 ]; then
    echo "fewer than three planted faults"
    failed=$((failed + 1))
fi
echo "mutations: $passed passed, $failed failed, $equivalent equivalent"
[ "$failed" -eq 0 ]
