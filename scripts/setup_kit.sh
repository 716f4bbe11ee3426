#!/usr/bin/env bash
# ============================================================
# setup_kit.sh
# Run-time ASAP7 platform without withdrawn memory shapes
# ============================================================
set -euo pipefail

source_platform=${FLOW_HOME:?FLOW_HOME must name the installed flow}/platforms/asap7
target=${1:-build/kit/asap7}
withdrawn=(fakeram7_256x256)

if [ ! -f "$source_platform/lef/asap7_tech_1x_201209.lef" ]; then
    echo "setup_kit: no ASAP7 platform under $source_platform" >&2
    exit 1
fi

# Fresh copy
rm -rf "$target.partial"
mkdir -p "$(dirname "$target")"
cp -R "$source_platform" "$target.partial"

# Withdrawn views and configuration entries
for name in "${withdrawn[@]}"; do
    find "$target.partial" -name "$name.*" -print -delete | sed 's/^/setup_kit: removed /'
    while IFS= read -r config; do
        sed -i "/\"$name\"/d; /\b$name\b/d" "$config"
        echo "setup_kit: removed entries from $config"
    done < <(grep -rlI --include='*.cfg' --include='*.mk' --include='*.tcl' --include='*.json' "$name" "$target.partial" || true)
done

# Nothing of them may remain
status=0
for name in "${withdrawn[@]}"; do
    if find "$target.partial" -iname "*$name*" | grep -q .; then
        echo "setup_kit: a file named after $name remains" >&2
        status=1
    fi
    if grep -rl --binary-files=text "$name" "$target.partial"; then
        echo "setup_kit: the files above still name $name" >&2
        status=1
    fi
    while IFS= read -r packed; do
        if gzip -dc "$packed" | grep -q "$name"; then
            echo "setup_kit: $packed still names $name" >&2
            status=1
        fi
    done < <(find "$target.partial" -name '*.gz')
done
if [ "$status" -ne 0 ]; then
    exit 1
fi

rm -rf "$target"
mv "$target.partial" "$target"
echo "setup_kit: $target is ready without ${withdrawn[*]}"
