#!/bin/sh
# =====================================================================
# mutant_eqcheck.sh   eqcheck of a mutated part_egress against its RTL
# =====================================================================
#
# Usage: sh tools/mutant_eqcheck.sh KIT_TCL WORK_DIR MUTATION [MUTATION..]
#
# The reference is the RTL as written, the candidate gatesyn's netlist of
# the RTL with the mutations of tests/mutants/prove.py applied. The check
# runs in mode reset with free registers: eqcheck takes no assumption on
# the inputs beyond constants, so it can prove only a mutant that is
# equivalent for every input sequence after a reset (partition mutant
# 108). Exit 0 means equivalent, as eqcheck's own exit code.
set -e
kit_tcl=$1
work=$(realpath -m "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work/src" "$work/run/in"
cp "$root/rtl/dace_pkg.sv" "$root/rtl/part_egress.sv" "$work/src/"
python3 - "$root" "$work/src" "$@" <<'PY'
import sys
sys.path.insert(0, f"{sys.argv[1]}/tests/mutants")
import prove
name = prove.mutate(sys.argv[3:], sys.argv[2])
text = open(f"{sys.argv[2]}/{name}").read().replace("module part_egress_mut", "module part_egress")
open(f"{sys.argv[2]}/part_egress_mutated.sv", "w").write(text)
PY

libs=$(tclsh <<TCL
source $kit_tcl
foreach lib \$kit_cell_libs_SS { puts \$lib }
TCL
)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')

cd "$work"
gatesyn ref --top part_egress $lib_args -o run/in/ref.v src/dace_pkg.sv src/part_egress.sv > ref.log 2>&1
gatesyn --top part_egress $lib_args --threads 2 --same-polarity -o run/in/net.v \
    src/dace_pkg.sv src/part_egress_mutated.sv > synth.log 2>&1

sed -e "s|@LIBS@|$lib_list|" "$root/tools/mutant_eqcheck_job.yaml" > run/job.yaml
cd run
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log | tail -1
exit $status
