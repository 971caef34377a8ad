#!/usr/bin/env python3
"""Gates for the saturation flags, written by hand for the ECO.

Synthesis maps the flags and the pick of each seed's flag with two-input cells, about 275 gates in
all. These gates give the same logic with four-input ANDs and 4-to-1 multiplexers, drive each
flag from the element-ET adders to the accumulators through a buffer, and read the new registers'
inverted outputs where that saves an inverter. The patch takes any of them whose logic a net of the
resynthesized netlist carries, and a net of the base wherever the base already has the same logic.
"""
import re
import sys


def register(name):
    return f'\\{name}/Q '


def inverted(name):
    return f'\\{name}/Q_N '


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
        captured = f'{unit}.seed_saturated_reg'
        held = f'{unit}.held_saturated_reg'

        # Pick of lane 8 x col[0] + row. The first multiplexers select by row[2] and col[0], so that the
        # two low row bits, which are on the accumulator's own critical path, take one load each.
        groups = []
        for group in range(4):
            groups.append(f'pick_{seed}_{group}')
            gate('sg13g2_mux4_1', {'A0': f'flag_low_{group}', 'A1': f'flag_low_{group + 4}',
                                   'A2': f'flag_low_{group + 8}', 'A3': f'flag_low_{group + 12}',
                                   'S0': row[2], 'S1': col[0], 'X': groups[-1]})
        gate('sg13g2_mux4_1', {'A0': groups[0], 'A1': groups[1], 'A2': groups[2], 'A3': groups[3],
                               'S0': row[0], 'S1': row[1], 'X': f'picked_low_{seed}'})

        # word match, the broadcast index against col / 2, which the base has as a net of its own
        same = []
        for bit in range(4):
            same.append(f'same_{seed}_{bit}')
            gate('sg13g2_xnor2_1', {'A': index[bit], 'B': col[bit + 1], 'Y': same[-1]})
        gate('sg13g2_and4_1', {'A': same[0], 'B': same[1], 'C': same[2], 'D': same[3], 'X': f'same_{seed}'})
        gate('sg13g2_nand2b_1', {'A_N': index[4], 'B': f'same_{seed}', 'Y': f'other_word_{seed}'})
        gate('sg13g2_nor2b_1', {'A': f'other_word_{seed}', 'B_N': valid, 'Y': f'word_match_{seed}'})

        # capture, cleared at the seed load and set by the pick
        gate('sg13g2_nand2b_1', {'A_N': f'picked_low_{seed}', 'B': f'word_match_{seed}', 'Y': f'no_set_{seed}'})
        gate('sg13g2_a21oi_1', {'A1': inverted(captured), 'A2': f'no_set_{seed}', 'B1': sched[26],
                                'Y': f'captured_next_{seed}'})

        # held flag, loaded at edge 46
        gate('sg13g2_mux2_1', {'A0': register(held), 'A1': register(captured), 'S': sched[45],
                               'X': f'held_next_{seed}'})

    # held flag of the slot in each word of a beat, with the word's valid bit, for the full-scale select
    beats = (seeds + 1) // 2
    jet_beat = sched[48:48 + beats]
    list_index = [register(f'u_jet_builder.list_index_{bit}_reg') for bit in range(4 * seeds)]
    list_valid = [register(f'u_jet_builder.list_valid_{slot}_reg') for slot in range(seeds)]
    held = [register(f'g_seed_{seed}.u_seed_accumulator.held_saturated_reg') for seed in range(seeds)]
    if seeds != 6:
        raise SystemExit(f'eco map: the select of the held flags is written for 6 seeds, not {seeds}')

    def sum_of_products(name, pairs):
        terms = []
        for start in range(0, len(pairs), 2):
            pair = pairs[start:start + 2]
            terms.append(f'{name}_{start}')
            if len(pair) == 2:
                gate('sg13g2_a22oi_1', {'A1': pair[0][0], 'A2': pair[0][1], 'B1': pair[1][0], 'B2': pair[1][1],
                                        'Y': terms[-1]})
            else:
                gate('sg13g2_nand2_1', {'A': pair[0][0], 'B': pair[0][1], 'Y': terms[-1]})
        if len(terms) == 1:
            gate('sg13g2_inv_1', {'A': terms[0], 'Y': name})
        else:
            gate(f'sg13g2_nand{len(terms)}_1', dict(zip('ABCD', terms), Y=name))
        return name

    # The output register takes the beat only while the low word is valid or the rho beat is sent,
    # and the rho beat replaces both words, so the flag of each word is cut by these too.
    valid_words = []
    for half, word in enumerate(('low', 'high')):
        slots = [(beat, 2 * beat + half) for beat in range(beats) if 2 * beat + half < seeds]
        slot_index = [sum_of_products(f'{word}_index_{bit}', [(jet_beat[beat], list_index[4 * slot + bit])
                                                             for beat, slot in slots]) for bit in range(4)]
        valid_words.append(sum_of_products(f'{word}_valid', [(jet_beat[beat], list_valid[slot])
                                                             for beat, slot in slots]))

        # held[index] for an index below 6, by index bits 0 to 2, and none for a higher index
        gate('sg13g2_mux4_1', {'A0': held[0], 'A1': held[1], 'A2': held[2], 'A3': held[3],
                               'S0': slot_index[0], 'S1': slot_index[1], 'X': f'{word}_lower'})
        gate('sg13g2_mux2_1', {'A0': held[4], 'A1': held[5], 'S': slot_index[0], 'X': f'{word}_upper_pair'})
        gate('sg13g2_nor2b_1', {'A': slot_index[1], 'B_N': f'{word}_upper_pair', 'Y': f'{word}_upper'})
        gate('sg13g2_mux2_1', {'A0': f'{word}_lower', 'A1': f'{word}_upper', 'S': slot_index[2],
                               'X': f'{word}_held'})
        terms = [f'{word}_held'] + valid_words
        gate(f'sg13g2_nand{len(terms)}_1', dict(zip('ABC', terms), Y=f'{word}_not_saturated'))
        gate('sg13g2_nor3_1', {'A': slot_index[3], 'B': sched[47], 'C': f'{word}_not_saturated',
                               'Y': f'{word}_saturated'})

    lines.append('endmodule')
    with open(out, 'w') as stream:
        stream.write('// generated by flow/eco_map.py\n' + '\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
