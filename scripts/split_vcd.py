import argparse
import mmap
import sys


def main():
    parser = argparse.ArgumentParser(description="Split a VCD into the spans between $dumpon and $dumpoff.")
    parser.add_argument("vcd")
    parser.add_argument("outputs", nargs="+", help="one file for each dumped span, in order")
    args = parser.parse_args()

    with open(args.vcd, "rb") as source, mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ) as text:
        # HEADER
        end = text.find(b"$enddefinitions")
        if end < 0:
            sys.exit(f"{args.vcd}: no $enddefinitions")
        header_end = text.find(b"\n", end) + 1
        header = text[:header_end]

        # SPANS
        # A span opens at $dumpon, whose block holds every value at the last time stamp before it, and
        # runs to the time stamp of its $dumpoff. The spans are copied whole, without reading each change.
        spans = 0
        position = header_end
        while True:
            start = text.find(b"\n$dumpon", position - 1)
            if start < 0:
                break
            start += 1
            if spans == len(args.outputs):
                sys.exit(f"{args.vcd}: more spans than the {len(args.outputs)} outputs")
            stamp = text.rfind(b"\n#", header_end - 1, start)
            time_line = text[stamp + 1:text.find(b"\n", stamp + 1) + 1] if stamp >= 0 else b"#0\n"
            values = text.find(b"\n", start) + 1
            values_end = text.find(b"\n$end", values - 1) + 1
            body = text.find(b"\n", values_end) + 1
            stop = text.find(b"\n$dumpoff", body - 1)
            if values_end <= 0 or stop < 0:
                sys.exit(f"{args.vcd}: span {spans} has no end")
            stop += 1
            with open(args.outputs[spans], "wb") as output:
                output.write(header)
                output.write(time_line)
                output.write(b"$dumpvars\n")
                output.write(text[values:values_end])
                output.write(b"$end\n")
                with memoryview(text) as view:
                    output.write(view[body:stop])
            spans += 1
            position = stop + 1

    if spans != len(args.outputs):
        sys.exit(f"{args.vcd}: {spans} spans for {len(args.outputs)} outputs")
    print(f"{args.vcd}: {spans} spans written")


if __name__ == "__main__":
    main()
