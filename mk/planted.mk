# Planted bugs: each row of the committed table must make its check fail

.PHONY: planted-bugs
planted-bugs:
	@mkdir -p $(BUILD)/planted
	python3 scripts/plant_bugs.py run --jobs 4 --scratch $(abspath $(BUILD))/planted
