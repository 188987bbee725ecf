# bretten-ccu

bretten-ccu is the event-mode cluster unit of an eight-chip soft X-ray pixel module. It receives the
eight chips' 2-lane 480 Mb/s 8b/10b links, restores time order, clusters hits, merges clusters across
chip seams, forms charge-weighted centroids, buffers 12-byte cluster records in SDRAM and sends them
over two Gigabit Ethernet ports. The device is an LFE5U-85F in the CABGA381 package, closed first on
speed grade 8 and then on grade 7 with bit-identical records.

## Test command

```
make ci
```

`make ci` lints the RTL, runs every unit and top-level test, synthesizes the whole design, packs it for
the device and runs the planted-fault check. `.ci/run` installs the packages it needs and calls it.
`make full` runs the full-size work outside CI, and `make model` runs the Murphi models.

## Status

Work in progress. The tables below are filled from runs/ as the runs land.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason.
