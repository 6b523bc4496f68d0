#!/bin/sh
# ===========================================================================
# run.sh : check the Murphi models of bank order
# ===========================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_DIR:-$root/build/model/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Build and run one model
# ---------------------------------------------------------------------------

check() {
    name=$1
    source=$2
    count=$3
    rumur --quiet --threads "$count" --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"
    status=0
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "$name: timed out after $limit s"
        return 1
    fi
    grep -E "states, .* rules fired" "$out/$name.log" | tail -n 1 | sed "s/^[[:space:]]*/$name: /"
    return "$status"
}

failed=0

# ---------------------------------------------------------------------------
# Models as written
# ---------------------------------------------------------------------------

for name in refill_order bank_pipeline; do
    if check "$name" "$here/$name.m" "$threads" && grep -q "No error found" "$out/$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL, see $out/$name.log"
        failed=1
    fi
done

# ---------------------------------------------------------------------------
# Stale-write variant must be caught
# ---------------------------------------------------------------------------

sed 's/^\( *R4_BUG *: *\)false;/\1true;/' "$here/bank_pipeline.m" > "$out/bank_pipeline_r4.m"
grep -q "R4_BUG *: *true" "$out/bank_pipeline_r4.m"
if check bank_pipeline_r4 "$out/bank_pipeline_r4.m" 1; then
    echo "bank_pipeline_r4: FAIL, stale write not found"
    failed=1
elif grep -q "buffered write-back older than the SRAM word" "$out/bank_pipeline_r4.log"; then
    echo "bank_pipeline_r4: pass, stale write found"
else
    echo "bank_pipeline_r4: FAIL, see $out/bank_pipeline_r4.log"
    failed=1
fi

exit "$failed"
