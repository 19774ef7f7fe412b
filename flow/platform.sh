#!/bin/bash
# Build-time copy of the asap7 platform
set -euo pipefail

source_dir=${FLOW_HOME:?}/platforms/asap7
target_dir=${1:?usage: platform.sh TARGET_DIR}

# Copy the platform without the withdrawn 256x256 views
echo "platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$target_dir"
tar -C "$source_dir" --exclude='*256x256*' -cf - . | tar -C "$target_dir" -xf -

# Drop every remaining line that names a 256x256 view
for file in $(grep -rl --exclude='*.gz' --exclude='*.gds' '256x256' "$target_dir" || true); do
  echo "platform: removing 256x256 lines from ${file#$target_dir/}"
  sed -i '/256x256/d' "$file"
done

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both without resistance, which stops the grid
# analysis (PSM-0021) once straps stand on them.
cat >> "$target_dir/setRC.tcl" <<'RC'
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
RC

# Confirm that nothing withdrawn is left
python3 "$(dirname "$0")/check_withdrawn.py" "$target_dir"
echo "platform: ready in $target_dir"
