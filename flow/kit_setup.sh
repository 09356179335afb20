#!/bin/sh
# Builds the run-time ASAP7 platform for the flow, without the withdrawn memory shape.
set -eu

withdrawn=fakeram7_256x256
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit_dir=${1:-build/kit}
target=$kit_dir/asap7

# fresh copy
rm -rf "$target.new"
mkdir -p "$kit_dir"
cp -a "$source_dir" "$target.new"

# views of the withdrawn shape
find "$target.new" -name "$withdrawn.*" -print -exec rm -f {} +

# make lists lose the word, other lists lose the line, so no continuation breaks
grep -rlI "$withdrawn" "$target.new" | while read -r file; do
  case $file in
    *.mk) sed -i "s/[^[:space:]]*$withdrawn[^[:space:]]*//g" "$file" ;;
    *) sed -i "/$withdrawn/d" "$file" ;;
  esac
  echo "edited $file"
done

rm -rf "$target"
mv "$target.new" "$target"

sh "$(dirname "$0")/check_kit.sh" "$target"
