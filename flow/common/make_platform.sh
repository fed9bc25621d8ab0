#!/usr/bin/env bash
# Run-time platform copy
set -euo pipefail

out=${1:?usage: make_platform.sh OUTPUT_DIR}
source_platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
kit_memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
staging=$out.partial

# Start from the flow's platform
rm -rf "$staging"
mkdir -p "$(dirname "$out")"
cp -r "$source_platform" "$staging"
chmod -R u+w "$staging"

# List the kit's memories, less the withdrawn shape
ls "$kit_memories"/lef/*.lef | xargs -n1 basename | sed 's/\.lef$//' | sort >"$staging/memories_in_kit.txt"
grep -vx "$withdrawn" "$staging/memories_in_kit.txt" >"$staging/memories.txt"
echo "platform: $(wc -l <"$staging/memories_in_kit.txt") memories in the kit, $(wc -l <"$staging/memories.txt") listed, $withdrawn removed"

# Drop every view of the withdrawn shape that the flow ships
find "$staging" -name "$withdrawn*" -print -delete | sed 's/^/platform: removed /'

# Take each listed memory's views from the kit
while read -r memory; do
  cp "$kit_memories"/lef/"$memory".lef "$staging"/lef/
  cp "$kit_memories"/gds/"$memory".gds "$staging"/gds/
  cp "$kit_memories"/verilog/"$memory".v "$staging"/verilog/
  cp "$kit_memories"/lib/"$memory"_*.lib "$staging"/lib/
done <"$staging/memories.txt"

# Refuse a copy that still names the withdrawn shape
if find "$staging" -name "*$withdrawn*" | grep -q .; then
  echo "platform: $withdrawn is still present" >&2
  exit 1
fi

rm -rf "$out"
mv "$staging" "$out"
echo "platform: written to $out"
