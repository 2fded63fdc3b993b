#!/usr/bin/env python3
"""Count the hold repair's cells in a layout's netlist.

Reads a netlist written by the layout (eco.v) and prints the number of
cells that the hold repair added (instances named holdN) by master, and
how many of them stand in the fan-in of the SRAM macros' address, data
and enable inputs, by bank kind: each macro input net is followed back
through hold cells alone. Exits 1 on a netlist without a macro.
"""
import re,sys,collections
txt=open(sys.argv[1]).read()
insts=re.findall(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', txt, re.S|re.M)
driver={}; holds={}; macro_in=collections.defaultdict(set)
for m,n,body in insts:
    pins=dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
    if re.match(r'\\?hold\d+', n):
        holds[n]=(m,pins.get('A'))
        driver[pins.get('X')]=n
    if m.startswith('RM_IHPSG13'):
        kind='state' if '512x64' in m else 'cube'
        for p,v in pins.items():
            if p.startswith(('A_ADDR','A_DIN','A_MEN','A_WEN','A_REN','A_BIST')) and 'CLK' not in p:
                grp = 'enables' if any(k in p for k in ('MEN','WEN','REN')) else 'addr_data'
                for x in re.split(r'[,{}\s]+', v):
                    if x: macro_in[(kind,grp)].add(x)
res={}
for key,nets in macro_in.items():
    seen=set()
    for net in nets:
        while net in driver:
            h=driver[net]
            if h in seen: break
            seen.add(h); net=holds[h][1]
    res[key]=len(seen)
if not macro_in:
    sys.exit("hold_cells: no SRAM macro in the netlist")
print(f"hold cells {len(holds)}; in the fan-in of macro inputs: " + ", ".join(f"{k[0]} {k[1]} {v}" for k,v in sorted(res.items())))
