all:
	python3 run.py

.PHONY: all
