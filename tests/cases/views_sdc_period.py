# expect: mbd_func.sdc: clk_core period
# Bad hand-off SDC for scripts/views: clk_core's functional period one picosecond longer than its grade's
import re


def patch_sdc(text):
    def longer(match):
        return f"{match.group(1)}{float(match.group(2)) + 1:g}"
    text, count = re.subn(r"(create_clock -name clk_core -period )(\S+)", longer, text)
    if count != 1:
        raise ValueError(f"{count} clk_core clocks in the SDC")
    return text, "clk_core's period 1 ps longer"
