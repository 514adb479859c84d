"""Sizes of the kit's cells and SRAMs, from the platform's LEF files"""
import glob
import os


def lef_sizes(flow_home):
    sizes = {}
    for lef in glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")):
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    macro = words[1] if words[0] == "MACRO" else None
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
