# Patched RTL against release 1.0

set work $::env(WORK)

# Read the kit cells and macros as boxes
yosys read_liberty -lib {*}$::env(LIBERTY)
yosys design -save cells

# Elaborate each design flat, and list its registers and ports
foreach {name sources} [list release $::env(RELEASE_SOURCES) patched $::env(PATCHED_SOURCES)] {
    puts "equivalence: elaborating $name"
    yosys design -load cells
    yosys read_slang --threads $::env(THREADS) -G COLLECTORS=$::env(COLLECTORS) --top heathfield {*}$sources
    yosys hierarchy -top heathfield
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys rename heathfield $name
    yosys select -write $work/${name}_registers.txt {t:$*dff*} {t:$*latch*} {t:$mem*} %u %u {%co:+[Q,RD_DATA]} \
        {t:$*dff*} {t:$*latch*} {t:$mem*} %u %u %d
    yosys select -write $work/${name}_ports.txt i:* o:*
    yosys tee -o $work/${name}_cells.txt stat
    yosys design -stash $name
}

# Pair every signal of the same name, and merge the boxes of the same name, whose inputs are then compared
puts "equivalence: proving"
yosys design -load cells
yosys design -copy-from release -as release release
yosys design -copy-from patched -as patched patched
yosys equiv_make release patched equiv
yosys hierarchy -top equiv

# Prove each pair from the paired registers and inputs of one cycle
# Induction over several cycles is left out, because it assumes that the designs already agreed for those cycles.
yosys equiv_simple
yosys tee -o $work/status.txt equiv_status
yosys equiv_status -assert
