#!/bin/sh
# usage: scripts/platform.sh [TARGET]   (default build/platform/asap7)
set -eu

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target="${1:-build/platform/asap7}"

# fresh copy without the SLVT flavour
rm -rf "$target"
mkdir -p "$target"
(cd "$kit" && find . \( -type f -o -type l \) \
    ! -name '*SLVT*' \
    ! -name '*_SL_*' \
    ! -name '*_SL.v' \
    -print) |
while read -r file; do
    mkdir -p "$target/$(dirname "$file")"
    cp -P -p "$kit/$file" "$target/$file"
done

# the multi-bit flop views hold all flavours in one file, so their SLVT macros go
for lef in "$target"/lef/asap7sc7p5t_DF*.lef; do
    awk '/^MACRO .*_ASAP7_75t_SL$/ { skip = 1 }
         !skip { print }
         skip && /^END .*_ASAP7_75t_SL$/ { skip = 0 }' "$lef" >"$lef.tmp"
    mv "$lef.tmp" "$lef"
done

# the supply bars of fakeregfile_128x64 end 0.024 um from its signal pins on M4, so no wire can land on those
# pins within the end-of-line rules. They are made to start 0.096 um in, as in fakeregfile_64x64, and still
# meet every strap.
lef="$target/lef/fakeregfile_128x64.lef"
awk '/^ *PIN (VDD|VSS)$/ { supply = 1 }
     /^ *END (VDD|VSS)$/ { supply = 0 }
     supply { sub(/RECT 0\.048 /, "RECT 0.096 "); sub(/ 8\.312 /, " 8.264 ") }
     { print }' "$lef" >"$lef.tmp"
mv "$lef.tmp" "$lef"
grep -q 'RECT 0.096 .* 8.264' "$lef"

# the flavour list may name RVT and LVT only
sed -i 's/^export VT_LIST = .*/export VT_LIST = $(filter RVT LVT,$(if $(strip $(ASAP7_USE_VT)),$(ASAP7_USE_VT),RVT))/' \
    "$target/config.mk"
grep -q '^export VT_LIST = $(filter RVT LVT,' "$target/config.mk"

# nothing of the SLVT flavour may be left
left="$(find "$target" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) | wc -l)"
if [ "$left" -ne 0 ]; then
    echo "platform: $left SLVT files left in $target" >&2
    exit 1
fi
if grep -rl --include='*.lef' --include='*.lib' -e 'ASAP7_75t_SL\b' "$target" >/dev/null 2>&1; then
    echo "platform: an SLVT cell is still named in $target" >&2
    exit 1
fi

echo "platform: $(find "$target" -type f | wc -l) files in $target, flavours RVT and LVT"
