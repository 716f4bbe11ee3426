#!/usr/bin/env bash
# ============================================================
# area_trial.sh
# Flat synthesis of one RTL patch in a copy
# ============================================================
# scripts/area_trial.sh ID [PATCH]
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/area_trial.sh ID [PATCH]" >&2
    exit 2
fi
id=$1
patch=
if [ $# -eq 2 ]; then
    patch=$(realpath "$2")
fi
root=$(git rev-parse --show-toplevel)
copy=$root/build/trials/$id

# Copy without the build folder
rm -rf "$copy"
mkdir -p "$copy/build"
rsync -a --exclude /build --exclude /.git "$root/" "$copy/"

# The kit is shared, since every copy reads the same platform.
ln -s "$(realpath "$root/build/kit")" "$copy/build/kit"

# Without a patch the copy is the reference build. The copy may sit inside
# a repository, so the patch is applied as plain text and not by git, which
# would take its paths from that repository's top.
cd "$copy"
if [ -n "$patch" ]; then
    if ! patch -p1 --forward --fuzz=0 --dry-run --batch --quiet < "$patch"; then
        echo "area_trial: $patch does not apply" >&2
        exit 1
    fi
    patch -p1 --forward --fuzz=0 --batch --quiet < "$patch"
fi

# Flat synthesis
if ! make synth BUILD=build/flow SYNTH_THREADS="${SYNTH_THREADS:-4}" > build/make_synth.log 2>&1; then
    tail -20 build/make_synth.log >&2
    echo "area_trial: synthesis failed in $copy" >&2
    exit 1
fi

# Counts and estimate
total=$(awk '$1 == "total"' build/flow/1_synth.cells)
if [ -z "$total" ]; then
    echo "area_trial: no total in build/flow/1_synth.cells" >&2
    exit 1
fi
read -r _ cells logic registers <<< "$total"
summary=$(tools/synth_summary.sh build/flow/synth/synth.log)
read -r _ _ area slack <<< "$summary"

printf '%-16s %s\n' trial "$id" logic_cells "$logic" cells "$cells" registers "$registers" \
    area_um2 "$area" slack_ps "$slack"

# Registers behind each gate that the patch adds
gates=
if [ -n "$patch" ]; then
    gates=$(sed -nE 's/^\+ *ofe_clock_gate (u_[a-z0-9_]+) \(.*/\1/p' "$patch")
fi
for gate in $gates; do
    count=$(awk -v gate="$gate" '
        /^ *[A-Za-z][A-Za-z0-9_]* +\\?[^ ]+ +\($/ {
            cell = $1
            name = $2
            sub(/^\\/, "", name)
        }
        cell ~ /^ICG/ && /\.GCLK\(/ && name ~ ("(^|\\.)" gate "\\.u_icg$") {
            match($0, /\(.*\)/)
            gated[substr($0, RSTART + 1, RLENGTH - 2)] = 1
        }
        cell ~ /^DFF/ && /\.CLK\(/ {
            match($0, /\(.*\)/)
            clock[NR] = substr($0, RSTART + 1, RLENGTH - 2)
        }
        END {
            total = 0
            for (line in clock) {
                if (clock[line] in gated) total++
            }
            print total
        }' build/flow/1_synth.v)
    if [ "$count" -eq 0 ]; then
        echo "area_trial: no register behind $gate" >&2
        exit 1
    fi
    printf '%-16s %s\n' "$gate" "$count"
done
