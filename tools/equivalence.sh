#!/bin/sh
# ============================================================================
# equivalence.sh  Placed netlist against the RTL with eqcheck
# ============================================================================
#
# tools/equivalence.sh WORK_DIR RTL_FILE_LIST NETLIST STAGES_DIR
set -e
work=$(realpath -m "$1")
rtl_files=$(for file in $(cat "$2"); do realpath "$file"; done)
netlist=$(realpath "$3")
stages=$(realpath "$4")
top=svt_part
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

job_template=$(realpath tools/$top.eqcheck.yaml)

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $lib_dir/asap7sc7p5t_$group"
    done
done
macro_libs="$lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"

# Reference from the RTL, with the macros as boxes
taskset -c "$CPUS" gatesyn ref --top $top --threads "$THREADS" $(for lib in $libs $macro_libs; do printf -- '--lib %s ' "$lib"; done) \
    --findings in/findings.txt -o in/ref.v $rtl_files > reference.log 2>&1
cp "$netlist" in/net.v
cp -r "$stages" in/stages

lib_list=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBS@|[${lib_list%, }]|" -e "s|@THREADS@|$THREADS|" "$job_template" > job.yaml
taskset -c "$CPUS" eqcheck --config job.yaml
