yosys -import

set top sfr_return_drain

# Both designs are read whole from their own sources and flattened, with the memories as flops.
foreach {name sources} [list gold $::env(GOLD_SOURCES) gate $::env(GATE_SOURCES)] {
    read_slang --ignore-assertions --top $top {*}$sources
    prep -top $top
    memory_map
    flatten
    opt_clean
    yosys rename $top $name
    design -stash $name
}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# EQUIVALENCE
# Every output port and every register of the same name is a point to prove. The nets of the
# blacklist are left unmatched, because they may differ while the data they carry is unused.
equiv_make -blacklist $::env(BLACKLIST) gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
equiv_status -assert
