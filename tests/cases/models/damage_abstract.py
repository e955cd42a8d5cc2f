#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def main():
    lef, out = Path(sys.argv[1]), Path(sys.argv[2])
    text = lef.read_text()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    cases = {}

    # TopMetal1 left open over the block
    cases['open_topmetal1'] = (re.sub(r'(  OBS\n(?:.*\n)*?)    LAYER TopMetal1 ;\n     RECT [^\n]*\n', r'\1', text, count=1),
                               'TopMetal1 is not blocked')

    # one west pin pulled 1 um into the block
    match = re.search(r'(  PIN tdm_rx_valid\n(?:.*\n)*?        RECT  )0 ', text)
    cases['pin_off_edge'] = (text[:match.start(1)] + match.group(1) + '1 ' + text[match.end():],
                             'pin tdm_rx_valid does not reach the west edge')

    # a VDD strap on TopMetal2
    cases['topmetal2_supply'] = (text.replace('      LAYER TopMetal1 ;\n', '      LAYER TopMetal2 ;\n', 1),
                                 'supply pin VDD has a shape on TopMetal2')

    for name, (damaged, expect) in cases.items():
        if damaged == text:
            sys.exit(f'damage_abstract: {name} changed nothing')
        (out / f'{name}.lef').write_text(damaged)
        (out / f'{name}.expect').write_text(expect + '\n')


if __name__ == '__main__':
    main()
