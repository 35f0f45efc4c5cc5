#!/bin/sh
set -e

name=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${2:-$root/build/mutants/$name}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# mutated copy of one unit, renamed so that it stands beside the original
case $name in
  feed_lane_last)
    unit=sre_eval_feed
    from="      lane_last <= 1'b0;"
    to="      lane_last <= step_last;"
    ;;
  sort_mid_any)
    unit=sre_sort
    from="      mid_any <= 1'b0;"
    to="      mid_any <= rst_n \&\& |in_valid;"
    ;;
  *)
    echo "unknown mutant $name" >&2
    exit 2
    ;;
esac

if [ "$(grep -cxF "$from" "$root/rtl/$unit.sv")" != 1 ]; then
  echo "rtl/$unit.sv no longer holds the mutated line once" >&2
  exit 2
fi
sed -e "s/^module $unit /module ${unit}_mutant /" -e "s/^$from\$/$to/" "$root/rtl/$unit.sv" > "$work/${unit}_mutant.sv"
if [ "$(grep -cxF "$from" "$work/${unit}_mutant.sv")" != 0 ]; then
  echo "the mutation was not applied" >&2
  exit 2
fi

units="sre_reset_sync sre_rssi_avg sre_eval_feed sre_eval sre_sort sre_ctrl"
sources=""
names=""
for unit_name in $units; do
  sources="$sources $root/rtl/$unit_name.sv"
  names="$names $unit_name.sv"
done
cd "$work"

# invariants of the harness on the original units, by k-induction
{
  printf '[options]\nmode prove\ndepth 4\n\n[engines]\nsmtbmc yices\n\n[script]\n'
  printf 'read_slang --top eval_chain%s eval_chain.sv\n' "$names"
  printf 'prep -top eval_chain\nasync2sync\nsetundef -init -zero\n\n[files]\n'
  for file in $sources "$root/tests/mutants/eval_chain.sv"; do
    echo "$file"
  done
} > invariants.sby
sby -f invariants.sby

case $name in

  # the mutated feed and lanes beside the original, by k-induction
  feed_lane_last)
    {
      printf '[options]\nmode prove\ndepth 6\n\n[engines]\nsmtbmc yices\n\n[script]\n'
      printf 'read_slang --top %s%s %s_mutant.sv eval_chain.sv %s.sv\n' "$name" "$names" "$unit" "$name"
      printf 'prep -top %s\nasync2sync\nsetundef -undriven -anyseq\nsetundef -init -zero\n\n[files]\n' "$name"
      for file in $sources "$work/${unit}_mutant.sv" "$root/tests/mutants/eval_chain.sv" "$root/tests/mutants/$name.sv"; do
        echo "$file"
      done
    } > "$name.sby"
    sby -f "$name.sby"
    ;;

  # the mutated sort beside the original, by signal correspondence under the proved invariants
  sort_mid_any)
    yosys -q -l "$name.yosys.log" -p "
      read_slang --top $name $sources ${unit}_mutant.sv $root/tests/mutants/eval_chain.sv $root/tests/mutants/$name.sv
      prep -top $name
      async2sync
      setundef -undriven -anyseq
      chformal -lower
      chformal -assert2assume t:\$assert a:src=*eval_chain.sv* %i
      memory_map
      opt -fast
      techmap
      opt -fast
      dffunmap
      setundef -init -zero
      setundef -zero
      aigmap
      opt_clean
      write_aiger $name.aig"
    properties=$(head -n 1 "$name.aig" | cut -d ' ' -f 7)
    yosys-abc -c "read $name.aig; print_stats; scorr -c; print_stats; constr -r; cone -O 0 -R $properties; orpos; strash;
      scleanup; print_stats; dprove" | tee "$name.abc.log"
    grep -q "^UNSATISFIABLE" "$name.abc.log"
    echo "PASS $name: the mutated sort gives the outputs of the original"
    ;;

esac
