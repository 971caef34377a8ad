#!/usr/bin/env python3
"""Gates for the saturation flags, written by hand for the ECO.

Synthesis maps the flags and the pick of each seed's flag with two-input cells, about 275 gates in
all. These gates give the same logic with four-input ANDs and 4-to-1 multiplexers, and drive each
flag from the element-ET adders to the accumulators through a buffer. The patch takes
any of them whose logic a net of the resynthesized netlist carries, and a net of the base wherever
the base already has the same logic, except for the buffers named keep_, which stand in front of
base nets on purpose.
"""
import re
import sys


def register(name):
    return f'\\{name}/Q '


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    seeds = len(set(re.findall(r'g_seed_(\d+)\.u_seed_accumulator\.seed_saturated_reg', open(netlist).read())))
    if not seeds:
        raise SystemExit('eco map: no seed_saturated registers in ' + netlist)
    lines = ["module saturation_gates ();"]
    count = 0

    def gate(master, pins):
        nonlocal count
        count += 1
        text = ', '.join(f'.{pin}({net})' for pin, net in pins.items())
        lines.append(f'  {master} map_{count} ({text});')

    def keep(name, net):
        gate('sg13g2_buf_1', {'A': net, 'X': f'keep_{name}'})
        return f'keep_{name}'

    # a flag for each lane, low when its EM or hadronic field is 255
    read = [register(f'u_event_store.read_data_{bit}_reg') for bit in range(256)]
    for lane in range(16):
        quarters = []
        for quarter in range(4):
            bits = read[16 * lane + 4 * quarter:16 * lane + 4 * quarter + 4]
            quarters.append(f'quarter_{lane}_{quarter}')
            gate('sg13g2_and4_1', {'A': bits[0], 'B': bits[1], 'C': bits[2], 'D': bits[3], 'X': quarters[-1]})
        gate('sg13g2_a22oi_1', {'A1': quarters[0], 'A2': quarters[1], 'B1': quarters[2], 'B2': quarters[3],
                                'Y': f'flag_near_{lane}'})
        gate('sg13g2_buf_4', {'A': f'flag_near_{lane}', 'X': f'flag_low_{lane}'})

    # word index of the broadcast, decoded from the schedule
    sched = [register(f'u_input_stage.sched_q_{edge}_reg') for edge in range(56)]
    valid_terms = sched[27:45]
    index_terms = [[sched[27 + word] for word in range(18) if word >> bit & 1] for bit in range(5)]

    def or_tree(name, terms):
        level = 0
        while len(terms) > 1:
            grouped = []
            for start in range(0, len(terms), 4):
                group = terms[start:start + 4]
                if len(group) == 1:
                    grouped.append(group[0])
                    continue
                output = f'{name}_{level}_{start}'
                master = f'sg13g2_or{len(group)}_1'
                gate(master, dict(zip('ABCD', group), X=output))
                grouped.append(output)
            terms = grouped
            level += 1
        return terms[0]

    valid = or_tree('broadcast_valid', valid_terms)
    index = [or_tree(f'broadcast_index_{bit}', terms) for bit, terms in enumerate(index_terms)]

    for seed in range(seeds):
        unit = f'g_seed_{seed}.u_seed_accumulator'
        row = [register(f'{unit}.seed_row_{bit}_reg') for bit in range(3)]
        col = [register(f'{unit}.seed_col_{bit}_reg') for bit in range(5)]
        captured = register(f'{unit}.seed_saturated_reg')
        held = register(f'{unit}.held_saturated_reg')

        # The seed row is on the accumulator's own critical path, so the four first multiplexers read
        # its low bits through buffers of their own.
        row = [keep(f'row_{seed}_{bit}', row[bit]) for bit in range(2)] + row[2:]

        # pick of lane 8 x col[0] + row
        groups = []
        for group in range(4):
            groups.append(f'pick_{seed}_{group}')
            gate('sg13g2_mux4_1', {'A0': f'flag_low_{4 * group}', 'A1': f'flag_low_{4 * group + 1}',
                                   'A2': f'flag_low_{4 * group + 2}', 'A3': f'flag_low_{4 * group + 3}',
                                   'S0': row[0], 'S1': row[1], 'X': groups[-1]})
        gate('sg13g2_mux4_1', {'A0': groups[0], 'A1': groups[1], 'A2': groups[2], 'A3': groups[3],
                               'S0': row[2], 'S1': col[0], 'X': f'picked_low_{seed}'})

        # word match, the broadcast index against col / 2
        same = []
        for bit in range(4):
            same.append(f'same_{seed}_{bit}')
            gate('sg13g2_xnor2_1', {'A': index[bit], 'B': col[bit + 1], 'Y': same[-1]})
        gate('sg13g2_and4_1', {'A': same[0], 'B': same[1], 'C': same[2], 'D': same[3], 'X': f'same_{seed}'})
        gate('sg13g2_nand2b_1', {'A_N': index[4], 'B': f'same_{seed}', 'Y': f'other_word_{seed}'})
        gate('sg13g2_inv_1', {'A': f'other_word_{seed}', 'Y': f'seed_word_{seed}'})

        # capture, cleared at the seed load and set by the pick
        gate('sg13g2_nand2_1', {'A': valid, 'B': f'seed_word_{seed}', 'Y': f'no_pick_{seed}'})
        gate('sg13g2_or2_1', {'A': f'no_pick_{seed}', 'B': f'picked_low_{seed}', 'X': f'no_set_{seed}'})
        gate('sg13g2_nor2b_1', {'A': captured, 'B_N': f'no_set_{seed}', 'Y': f'clear_{seed}'})
        gate('sg13g2_nor2_1', {'A': sched[26], 'B': f'clear_{seed}', 'Y': f'captured_next_{seed}'})

        # held flag, loaded at edge 46
        gate('sg13g2_mux2_1', {'A0': held, 'A1': captured, 'S': sched[45], 'X': f'held_next_{seed}'})

    lines.append('endmodule')
    with open(out, 'w') as stream:
        stream.write('// generated by flow/eco_map.py\n' + '\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
