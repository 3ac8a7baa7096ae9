#!/bin/sh
# ASAP7 run-time kit
set -eu

platform=${1:?usage: kit.sh PLATFORM_DIR KIT_DIR}
kit=${2:?usage: kit.sh PLATFORM_DIR KIT_DIR}

# Copy the platform without the SLVT and SRAM-Vt flavours. The multi-bit
# flop views go too, since their LEFs hold SLVT cells. The memory macros
# (fakeram, fakeregfile) are lower case and stay.
echo "kit: copying $platform to $kit"
rm -rf "$kit.new"
mkdir -p "$kit.new"
rsync -rL \
  --exclude '*_SL_*' --exclude '*_SLVT_*' --exclude '*_SL.*' \
  --exclude '*_SRAM_*' \
  --exclude '*DFFHQNH2V2X*' --exclude '*DFFHQNV2X*' --exclude '*DFFHQNV4X*' --exclude '*DFHV2X*' \
  "$platform/" "$kit.new/"

# Refuse a copy that still holds a forbidden flavour
left=$( {
  find "$kit.new" -name '*SL*' -o -name '*_SRAM_*'
  grep -l -E '^MACRO .*_SL *$' "$kit.new"/lef/*.lef
  zgrep -l -E 'cell *\(.*_SL\)' "$kit.new"/lib/NLDM/*.lib*
} || true )
if [ -n "$left" ]; then
  echo "kit: forbidden flavour left in the copy:" >&2
  echo "$left" >&2
  exit 1
fi

rm -rf "$kit"
mv "$kit.new" "$kit"
echo "kit: $(find "$kit" -type f | wc -l) files in $kit"
