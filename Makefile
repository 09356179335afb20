SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kochab_pwc.toml

.PHONY: all ci check-lock bench mutants signoff model clean

all: place

include mk/*.mk

check-lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

clean:
	rm -rf build/*
