// Unknown value monitor for control outputs

module unknown_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input wire [WIDTH-1:0] values,
  input wire             checking
);

  timeunit 1ns;
  timeprecision 1ps;

  string   names [$];
  int      unknown_samples [WIDTH];
  realtime first_unknown [WIDTH];
  int      samples;
  int      start_unknown;

  // Split the names, given from the most significant bit down
  initial begin
    string word;
    word = "";
    for (int position = 0; position <= NAMES.len(); position++) begin
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (word != "")
          names.push_front(word);
        word = "";
      end else
        word = {word, NAMES.substr(position, position)};
    end
    if (names.size() != WIDTH)
      $fatal(1, "FOUR_STATE ERROR: %0d names for %0d outputs", names.size(), WIDTH);
    samples = 0;
    foreach (unknown_samples[bit_index])
      unknown_samples[bit_index] = 0;
  end

  // Count the outputs unknown before any reset, to show that the start is unknown
  initial begin
    #0.5;
    start_unknown = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      start_unknown += $isunknown(values[bit_index]);
    $display("FOUR_STATE %0d of %0d outputs unknown at %0.1f ns", start_unknown, WIDTH, $realtime);
  end

  // Sample every nanosecond, half-way between the bench's clock edges
  initial begin
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if ($isunknown(values[bit_index])) begin
            if (unknown_samples[bit_index] == 0) begin
              first_unknown[bit_index] = $realtime;
              $display("X %0.1f ns %s = %b", $realtime, names[bit_index], values[bit_index]);
            end
            unknown_samples[bit_index]++;
          end
        end
      end
      #1;
    end
  end

  // Print each unknown output and the overall result
  function automatic int report();
    int failed;
    failed = 0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (unknown_samples[bit_index] != 0) begin
        failed++;
        $display("FOUR_STATE unknown %s in %0d of %0d samples, first at %0.1f ns",
                 names[bit_index], unknown_samples[bit_index], samples, first_unknown[bit_index]);
      end
    end
    $display("FOUR_STATE checked %0d outputs in %0d samples", WIDTH, samples);
    return failed;
  endfunction

endmodule
