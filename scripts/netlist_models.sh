# The kit models only its RVT cells, and tap and filler cells of a placed
# netlist only as empty modules, so the LVT and SLVT names are copies under
# their own names, made in OUT/cells and never in the project.
# usage: models=$(netlist_models CELLS_DIR OUT)
netlist_models() {
    mkdir -p "$2/cells"
    for file in "$1"/asap7sc7p5t_*_RVT_*.v "$1/empty.v"; do
        [ -f "$file" ] || { echo "cell models missing in $1" >&2; return 1; }
        name=$(basename "$file" .v)
        for flavour in L SL; do
            sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$file" > "$2/cells/${name}_$flavour.v"
            printf ' -v %s' "$2/cells/${name}_$flavour.v"
        done
        printf ' -v %s' "$file"
    done
}
