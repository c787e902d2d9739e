#!/bin/sh
set -eu

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit=${1:-build/kit}

rm -rf "$kit"
mkdir -p "$kit/lef" "$kit/lib" "$kit/gds"

copy() {
    source=$1
    target=$2
    if [ ! -f "$source" ]; then
        echo "kit_copy: missing $source" >&2
        exit 1
    fi
    case $source in
        *.gz) gunzip -c "$source" >"$target/$(basename "$source" .gz)" ;;
        *) cp "$source" "$target/" ;;
    esac
}

# technology and cells
copy "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef"
for vt in R L SL; do
    copy "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$kit/lef"
    copy "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds" "$kit/gds"
done

for vt in RVT LVT SLVT; do
    for corner in SS TT FF; do
        copy "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz" "$kit/lib"
        copy "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz" "$kit/lib"
        copy "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz" "$kit/lib"
        copy "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz" "$kit/lib"
        copy "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$kit/lib"
    done
done

# memories, typical view only
# The withdrawn single-port 256x64 (fakeram_256x64) is left out on purpose,
# so that a netlist or list of views that still names it fails to read.
for macro in fakeram7_128x64 fakeregfile_64x64; do
    copy "$platform/lef/$macro.lef" "$kit/lef"
    copy "$platform/lib/NLDM/$macro.lib" "$kit/lib"
done

listing=$(cd "$kit" && find . -type f | sed 's|^\./||' | sort)
echo "$listing" >"$kit/files.txt"
echo "kit_copy: $(wc -l <"$kit/files.txt") files in $kit"
