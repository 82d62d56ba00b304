#!/bin/sh
# Dense phases on release 1.2's mask partition

set -eu

root=$(git rev-parse --show-toplevel)
cd "$root"

old_mask=${OLD_MASK:-5eea4f0}
work=${WORK:-build/dense_1_2}
cores=${CORES:-2}
checks=${CHECKS:-lock,design,bench}
figures="card_dense_bytes_per_cycle card_dense_spans_per_cycle densest_bytes_per_cycle densest_spans_per_cycle"

# Build a tree from HEAD, optionally with the old mask RTL
make_tree() {
    tree=$1
    rm -rf "$tree"
    mkdir -p "$tree"
    git archive HEAD | tar -x -C "$tree"
    if [ "$2" = old ]; then
        rm "$tree"/rtl/mask/*.sv
        for file in $(git ls-tree --name-only "$old_mask" rtl/mask/); do
            git show "$old_mask:$file" > "$tree/$file"
        done
        sed -i '/rtl\/mask\/pme_mask_combine\.sv/d' "$tree"/designs/*.json
    fi
    echo "run_on_1_2: $tree holds HEAD $(git rev-parse --short HEAD) with $2 mask RTL"
}

# Run the checks and pull the adjacent run's figures
run_tree() {
    tree=$1
    out=$(realpath -m "$work")/$2
    echo "run_on_1_2: signoff --only $checks in $tree, reports in $out"
    (cd "$tree" && signoff run signoff/flathead_pme.toml --only "$checks" -j "$cores" --out "$out") \
        > "$out.log" 2>&1 || true
    tail -n 1 "$out.log"

    log=$(ls "$out"/bench/run.test=adjacent*.log 2>/dev/null | grep -v '\.cmd$' | head -n 1 || true)
    if [ -z "$log" ]; then
        echo "run_on_1_2: no log of the adjacent run under $out"
        return 1
    fi
    echo "run_on_1_2: adjacent run log $log"
    missing=0
    for figure in $figures; do
        line=$(grep "^FIGURE $figure " "$log" || true)
        if [ -z "$line" ]; then
            echo "run_on_1_2: $2 printed no $figure"
            missing=1
        else
            echo "run_on_1_2: $2 $line"
        fi
    done
    grep -E "^ERROR|^BENCH" "$log" || true
    return $missing
}

mkdir -p "$work"
status=0

make_tree "$work/tree_1_2" old
run_tree "$work/tree_1_2" mask_1_2 || status=1

make_tree "$work/tree_head" new
run_tree "$work/tree_head" mask_head || status=1

exit $status
