$1 ~ /_ASAP7_75t_|^fakeram/ && $2 != "(" {
    name = $2
    sub(/^\\/, "", name)
    unit = (index(name, ".") > 0) ? substr(name, 1, index(name, ".") - 1) : "top level"
    cells[unit]++
    total++
    if ($1 ~ /^(DFF|SDF)/) { flops[unit]++; all_flops++ }
    if ($1 ~ /_SL$/) slvt++
    else if ($1 ~ /_R$/) rvt++
    else if ($1 ~ /_L$/) lvt++
}
END {
    printf "%-20s %8s %8s\n", "unit", "cells", "flops"
    for (unit in cells) printf "%-20s %8d %8d\n", unit, cells[unit], flops[unit]
    printf "%-20s %8d %8d\n", "total", total, all_flops
    printf "LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of standard cells\n", 100 * lvt / (lvt + rvt + slvt), 100 * rvt / (lvt + rvt + slvt), 100 * slvt / (lvt + rvt + slvt)
}
