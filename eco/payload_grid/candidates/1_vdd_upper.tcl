set payload_plan {
    {VDD 70.96 72.56}
}
