# Netlist, cell and macro models for the gate-level runs
# Sourced by scan_shift.sh and reset_x.sh from the repository root.

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
DEFAULT_DATABASE=build/flow/results/asap7/entropy_encoder/base/6_final.odb

# Write the netlist of a database, or take a Verilog netlist as it is
# Usage: prepare_netlist SOURCE WORK
prepare_netlist() {
    local source=$1
    local work=$2
    mkdir -p "$work"
    if [ ! -f "$source" ]; then
        echo "FAIL no netlist source $source"
        return 1
    fi
    case "$source" in
        *.odb)
            echo "== netlist of $source"
            NETLIST_DATABASE=$source NETLIST_VERILOG=$work/netlist.v \
                openroad -exit -no_init -no_splash tests/netlist/write_netlist.tcl > "$work/netlist.log" 2>&1 \
                || { cat "$work/netlist.log"; echo "FAIL netlist not written"; return 1; }
            grep '^write_netlist' "$work/netlist.log"
            ;;
        *.v)
            echo "== netlist $source"
            cp "$source" "$work/netlist.v"
            ;;
        *)
            echo "FAIL $source is neither a database (.odb) nor a netlist (.v)"
            return 1
            ;;
    esac
}

# Build the cell models and copy the macro models
# The shipped RAM models lose their specify blocks, which Icarus cannot parse.
# Usage: prepare_models WORK, then MODELS lists the files
prepare_models() {
    local work=$1
    echo "== cell and macro models"
    bash tests/netlist/cell_models.sh "$work/cells.v"
    mkdir -p "$work/macros"
    for macro in fakeram_256x128 fakeram7_256x32; do
        sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$work/macros/$macro.v"
    done
    MODELS="$work/cells.v $work/macros/fakeram_256x128.v $work/macros/fakeram7_256x32.v
        rtl/macro_models/fakeregfile_128x64.v rtl/macro_models/fakeregfile_64x64.v"
}
