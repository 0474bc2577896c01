# Throttled RTL against release 1.1

set work $::env(WORK)

# Read the kit cells and macros as boxes
yosys read_liberty -lib {*}$::env(LIBERTY)
yosys design -save cells

# Elaborate each design flat, and list its registers and ports
# Release 2.1 as built is elaborated for its lists alone, since the proof takes the copy with the tie.
foreach {name sources} [list release $::env(RELEASE_SOURCES) throttle $::env(THROTTLE_SOURCES) \
                            tied $::env(TIED_SOURCES)] {
    puts "throttle equivalence: elaborating $name"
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

# Pair every signal of the same name, and merge the boxes of the same name
puts "throttle equivalence: proving release 1.1 equal to the tied copy"
yosys design -load cells
yosys design -copy-from release -as release release
yosys design -copy-from tied -as tied tied
yosys equiv_make release tied equiv
yosys hierarchy -top equiv

# Prove each pair from the paired registers and inputs of one cycle
# Induction is left out, because it assumes that the designs already agreed for those cycles.
yosys equiv_simple
yosys tee -o $work/status.txt equiv_status
yosys equiv_status -assert
