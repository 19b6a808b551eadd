#!/usr/bin/env bash
# ==============================================================================
# partition_views.sh : corwen_bank views for the top level flow
# ==============================================================================
#
# Usage: partition_views.sh ROOT BANK_RESULTS VIEWS
#
# Takes the partition's own abstract when its flow has written one. Otherwise
# an early abstract is cut from the partition's latest database, one corner
# per session, because with both corners loaded the fast view gets the slow
# clock-to-output. A database with its clock tree is preferred, because one
# from before the tree gives clock arcs of a nanosecond or more. With no
# database yet, an outline is written from the RTL port list. VIEWS/SOURCE
# names the kind of view that was made.

set -euo pipefail

root=$1
bank=$2
views=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$views"

# Own abstract of the partition, with a view of each corner or a typical one
own=""
if [[ -f $bank/corwen_bank_slow.lib && -f $bank/corwen_bank_fast.lib ]]; then
    own="corwen_bank_slow.lib corwen_bank_fast.lib"
    [[ -f $bank/corwen_bank_typical.lib ]] && own="$own corwen_bank_typical.lib"
elif [[ -f $bank/corwen_bank_typ.lib ]]; then
    own="corwen_bank_typ.lib"
fi
if [[ -f $bank/corwen_bank.lef && -n $own ]]; then
    for file in corwen_bank_slow.lib corwen_bank_fast.lib corwen_bank_typical.lib corwen_bank_typ.lib; do
        [[ " $own " == *" $file "* ]] || rm -f "$views/$file"
    done
    for file in corwen_bank.lef $own; do
        cmp -s "$bank/$file" "$views/$file" || cp "$bank/$file" "$views/$file"
    done
    echo "abstract written by the partition's flow ($own)" > "$views/SOURCE"
    exit 0
fi

# Early abstract from the partition's database
stem=""
for candidate in 4_cts 3_place 2_floorplan; do
    if [[ -f $bank/$candidate.odb && -f $bank/$candidate.sdc ]]; then
        stem=$candidate
        break
    fi
done

if [[ -n $stem ]]; then
    work=$views/work
    mkdir -p "$work"
    if cmp -s "$bank/$stem.odb" "$work/$stem.odb" && [[ -f $views/corwen_bank.lef ]]; then
        exit 0
    fi
    rm -f "$work"/*.odb "$work"/*.sdc
    cp "$bank/$stem.odb" "$bank/$stem.sdc" "$work/"
    for corner in slow fast; do
        make --no-print-directory -f "$flow_home/Makefile" \
            DESIGN_CONFIG="$root/flow/corwen_bank/config.mk" \
            FLOW_HOME="$flow_home" \
            WORK_HOME="$work" \
            RESULTS_DIR="$work" \
            LOG_DIR="$work/logs" \
            OBJECTS_DIR="$work/objects" \
            REPORTS_DIR="$work/reports" \
            ABSTRACT_SOURCE="$stem" \
            CORNERS="$corner" \
            NUM_CORES="${NUM_CORES:-4}" \
            do-generate_abstract
    done
    rm -f "$views/corwen_bank_typ.lib"
    cp "$work/corwen_bank.lef" "$work/corwen_bank_slow.lib" "$work/corwen_bank_fast.lib" "$views/"
    echo "early abstract from $bank/$stem.odb" > "$views/SOURCE"
    exit 0
fi

# Outline from the RTL port list
platform=$flow_home/platforms/asap7
macros="fakeram7_256x34 fakeregfile_64x64"
yosys -q -l "$views/ports.log" -p "
    $(for lib in $(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib* | grep -v FAKE); do echo "read_liberty -lib $lib;"; done)
    $(for macro in $macros; do echo "read_liberty -lib $platform/lib/NLDM/$macro.lib;"; done)
    read_slang --top corwen_bank $(ls "$root"/rtl/*.sv | tr '\n' ' ')
    tee -q -o $views/ports.txt portlist corwen_bank"
python3 "$root/flow/corwen_ca/partition_outline.py" --ports "$views/ports.txt" --out "$views"
